# The feed points are where the top's straps land on the slice's pins (flow/slice_feeds.tcl); the rebuilt
# check holds the committed copy to the one the top's grid gives. IR is signed off on the workload with the
# higher drop: -D workload=mbist runs the other.
include = ["signoff/export_slice.limits.toml", "signoff/export_slice.sources.toml", "signoff/power_$workload.toml"]
# Release 1.1 is a functional ECO on release 1.0's routed slice: the design is read from the copy of rtl/ and
# tb/ that carries the patches of eco/ (make eco-source), and the files are the ECO's.
design = "build/eco/export_slice.json"

[vars]
workload = "export"

[files]
synth = "build/export_slice_eco/synth.v"
def = "build/export_slice_eco/final.def"
gds = "build/export_slice_eco/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/export_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/export_slice_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/export_slice_mbist.sdc"]

# PORT BUDGETS
# Every slice port gets 0.30 ns inside and 0.55 ns outside. The drain's outside share is the strip and port
# buffers (0.15 ns) plus the top's 0.40 ns rb budget. Shift keeps the function budgets.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rst_n", "in_*", "note_*", "rb_*", "retire_*", "error_*", "mbist_*"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# The top's scan budget is 4 ns outside at 10 ns, and the top keeps 2 ns to reach the slice pins. Outside
# shift scan_in is held low and scan_out holds 0 under the ordinary slice budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.55]

# MEMORIES
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/macro_fault_pkg.sv", "tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL declares the ports and ties scan_out low"


[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset arrives already bypassed by the top in test mode and the slice has no clock gate, so nothing inside reads test_mode; the port keeps the slice's test interface whole"

[[rebuilt]]
committed = "signoff/export_slice.sources.toml"
built = "build/export_unit/slice_sources.toml"

# FUNCTIONAL ECO
# The start is release 1.0's routed slice as make rebuilds it. The ECO moves no released cell. The cells
# listed are the released logic that the 1.1 netlist no longer needs: the change removed them, and each
# left nothing that it drove. They are the removed cells of build/export_slice_eco/eco_cells.txt, which the
# ECO stage writes, and need writing out again whenever the patches change.
[frozen]
start = "build/export_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "logic of release 1.0 that the functional ECO of release 1.1 took out, since the 1.1 netlist no longer needs it"
except = [
  "_35945_", "_36215_", "_36216_", "_36257_", "_36258_", "_36276_", "_36307_", "_36308_", "_36309_", "_36324_",
  "_36376_", "_36377_", "_36378_", "_36400_", "_36401_", "_36413_", "_36414_", "_36415_", "_36425_", "_36426_",
  "_36474_", "_36475_", "_36493_", "_36502_", "_36503_", "_36504_", "_36509_", "_36519_", "_36521_", "_36524_",
  "_36525_", "_36526_", "_36537_", "_36538_", "_36557_", "_36558_", "_36560_", "_36564_", "_36565_", "_36567_",
  "_36568_", "_36569_", "_36570_", "_36571_", "_39883_", "_39884_", "_39893_", "_39897_", "_39902_", "_39904_",
  "_39906_", "_39907_", "_39916_", "_39918_", "_39922_", "_39923_", "_39924_", "_44393_", "_44394_", "_44395_",
  "_44396_", "_44397_", "_44398_", "_44399_", "_44401_", "_44402_", "_44403_", "_44404_", "_44405_", "_44406_",
  "_44407_", "_44408_", "_44409_", "_44410_", "_44412_", "_44413_", "_44414_", "_44435_", "_44436_", "_44448_",
  "_44449_", "_44461_", "_44476_", "_44477_", "_44486_", "_44488_", "_44495_", "_44496_", "_44505_", "_44512_",
  "_44513_", "_44514_", "_44515_", "_44523_", "_44524_", "_44533_", "_44534_", "_44542_", "_44548_", "_44549_",
  "_44556_", "_44562_", "_44563_", "_44564_", "_44565_", "_44566_", "_44605_", "_44606_", "_44608_", "_44609_",
  "_44610_", "_44611_", "_44612_", "_44613_", "_44614_", "_44615_", "_44616_", "_44617_", "_44618_", "_44619_",
  "_44620_", "_44621_", "_44622_", "_44655_", "_44656_", "_44659_", "_44660_", "_44661_", "_44662_", "_44667_",
  "_44668_", "_44670_", "_44671_", "_44672_", "_44673_", "_44674_", "_44675_", "_44676_", "_44677_", "_44678_",
  "_44679_", "_44680_", "_44681_", "_44682_", "_44683_", "_44684_", "_44685_", "_44686_", "_44687_", "_44689_",
  "_44690_", "_44691_", "_44692_", "_44693_", "_44694_", "_44695_", "_44696_", "_44697_", "_44698_", "_44699_",
  "_44700_", "_44701_", "_44702_", "_44703_", "_44704_", "_44705_", "_44706_", "_44711_", "_44712_", "_44715_",
  "_44716_", "_44718_", "_44719_", "_44722_", "_44725_", "_44726_", "_44727_", "_44728_", "_44729_", "_44731_",
  "_44732_", "_44733_", "_44734_", "_44735_", "_44736_", "_44737_", "_44738_", "_44739_", "_44740_", "_44741_",
  "_44742_", "_44743_", "_44744_", "_44745_", "_44746_", "_44749_", "_44752_", "_44753_", "_44754_", "_44755_",
  "_44756_", "_44757_", "_44758_", "_44759_", "_44761_", "_44762_", "_44763_", "_44764_", "_44765_", "_44766_",
  "_44767_", "_44768_", "_44769_", "_44770_", "_44771_", "_44772_", "_44773_", "_44774_", "_44777_", "_44778_",
  "_44783_", "_44784_", "_44785_", "_44786_", "_44787_", "_44793_", "_44794_", "_44795_", "_44796_", "_44797_",
  "_44798_", "_44799_", "_44800_", "_44801_", "_44802_", "_44803_", "_44804_", "_44805_", "_44806_", "_44807_",
  "_44808_", "_44809_", "_44810_", "_44811_", "_44812_", "_44813_", "_44814_", "_44815_", "_44818_", "_44821_",
  "_44824_", "_44825_", "_44826_", "_44827_", "_44828_", "_44829_", "_44830_", "_44831_", "_44832_", "_44833_",
  "_44834_", "_44835_", "_44836_", "_44837_", "_44841_", "_44842_", "_44843_", "_44844_", "_44845_", "_44846_",
  "_44847_", "_44848_", "_44849_", "_44850_", "_44851_", "_44852_", "_44853_", "_44854_", "_44855_", "_44856_",
  "_44859_", "_44860_", "_44865_", "_44866_", "_44867_", "_44868_", "_44869_", "_44873_", "_44874_", "_44875_",
  "_44876_", "_44877_", "_44878_", "_44879_", "_44882_", "_44883_", "_44888_", "_44889_", "_44890_", "_44891_",
  "_44895_", "_44896_", "_44897_", "_44898_", "_44899_", "_44900_", "_44901_", "_44902_", "_44903_", "_44904_",
  "_44905_", "_44906_", "_44907_", "_44908_", "_44909_", "_44910_", "_44911_", "_44912_", "_44913_", "_44914_",
  "_44915_", "_44916_", "_44917_", "_44920_", "_44921_", "_44926_", "_44927_", "_44928_", "_44929_", "_44930_",
  "_44933_", "_44934_", "_44935_", "_44936_", "_44937_", "_44938_", "_44939_", "_44940_", "_44945_", "_44946_",
  "_44947_", "_44950_", "_44951_", "_44952_", "_44953_", "_44954_", "_44955_", "_44956_", "_44957_", "_44958_",
  "_44959_", "_44960_", "_44962_", "_44963_", "_44964_", "_44965_", "_44966_", "_44967_", "_44968_", "_44969_",
  "_44970_", "_44974_", "_44975_", "_44976_", "_44977_", "_44978_", "_44979_", "_44981_", "_44982_", "_44983_",
  "_44984_", "_44985_", "_44986_", "_44987_", "_44988_", "_44989_", "_44990_", "_44991_", "_44992_", "_44993_",
  "_44994_", "_44995_", "_44996_", "_44997_", "_45000_", "_45003_", "_45006_", "_45007_", "_45008_", "_45509_",
  "_45510_", "_45511_", "_45512_", "_45513_", "_45514_", "_45515_", "_45516_", "_45518_", "_45519_", "_45520_",
  "_45521_", "_45522_", "_45523_", "_45524_", "_45529_", "_45530_", "_45533_", "_45534_", "_45536_", "_45537_",
  "_45538_", "_45539_", "_45540_", "_45541_", "_45542_", "_45543_", "_45544_", "_45545_", "_45546_", "_45549_",
  "_45550_", "_45551_", "_45552_", "_45553_", "_45554_", "_45555_", "_45556_", "_45561_", "_45562_", "_45563_",
  "_45566_", "_45567_", "_45568_", "_45569_", "_45570_", "_45571_", "_45572_", "_45573_", "_45574_", "_45575_",
  "_45577_", "_45578_", "_45579_", "_45580_", "_45581_", "_45582_", "_45583_", "_45584_", "_45585_", "_45586_",
  "_45590_", "_45591_", "_45592_", "_45593_", "_45594_", "_45595_", "_45596_", "_45597_", "_45598_", "_45599_",
  "_45600_", "_45601_", "_45602_", "_45603_", "_45604_", "_45605_", "_45606_", "_45607_", "_45608_", "_45609_",
  "_45610_", "_45611_", "_45612_", "_45613_", "_45616_", "_45617_", "_45620_", "_45623_", "_45624_", "_45625_",
  "_45626_", "_45630_", "_45631_", "_45632_", "_45633_", "_45634_", "_45635_", "_45640_", "_45641_", "_45644_",
  "_45645_", "_45646_", "_45647_", "_45648_", "_45649_", "_45650_", "_45651_", "_45652_", "_45653_", "_45654_",
  "_45655_", "_45656_", "_45657_", "_45658_", "_45659_", "_45660_", "_45661_", "_45662_", "_45663_", "_45664_",
  "_45665_", "_45668_", "_45669_", "_45670_", "_45671_", "_45672_", "_45673_", "_45674_", "_45675_", "_45678_",
  "_45679_", "_45685_", "_45686_", "_45688_", "_45689_", "_45690_", "_45691_", "_45692_", "_45693_", "_45694_",
  "_45695_", "_45698_", "_45699_", "_45700_", "_45701_", "_45702_", "_45703_", "_45704_", "_45706_", "_45710_",
  "_45711_", "_45712_", "_45713_", "_45714_", "_45715_", "_45716_", "_45717_", "_45722_", "_45723_", "_45724_",
  "_45727_", "_45728_", "_45729_", "_45730_", "_45731_", "_45732_", "_45733_", "_45734_", "_45735_", "_45736_",
  "_45737_", "_45738_", "_45739_", "_45740_", "_45741_", "_45742_", "_45743_", "_45744_", "_45745_", "_45748_",
  "_45749_", "_45750_", "_45751_", "_45752_", "_45753_", "_45754_", "_45755_", "_45757_", "_45758_", "_45759_",
  "_45760_", "_45761_", "_45762_", "_45763_", "_45768_", "_45769_", "_45770_", "_45773_", "_45774_", "_45775_",
  "_45776_", "_45777_", "_45778_", "_45779_", "_45780_", "_45781_", "_45782_", "_45785_", "_45789_", "_45790_",
  "_45791_", "_45792_", "_45793_", "_45794_", "_45795_", "_45796_", "_45797_", "_45798_", "_45799_", "_45800_",
  "_45801_", "_45802_", "_45803_", "_45808_", "_45809_", "_45810_", "_45811_", "_45812_", "_45813_", "_45814_",
  "_45815_", "_45816_", "_45817_", "_45820_", "_45821_", "_45822_", "_45823_", "_45828_", "_45829_", "_45830_",
  "_45831_", "_45832_", "_45833_", "_45834_", "_45835_", "_45840_", "_45841_", "_45842_", "_45845_", "_45846_",
  "_45847_", "_45848_", "_45849_", "_45850_", "_45851_", "_45852_", "_45853_", "_45854_", "_45855_", "_45857_",
  "_45858_", "_45859_", "_45860_", "_45861_", "_45862_", "_45863_", "_45864_", "_45865_", "_45869_", "_45870_",
  "_45871_", "_45872_", "_45873_", "_45874_", "_45875_", "_45876_", "_45877_", "_45878_", "_45879_", "_45880_",
  "_45881_", "_45882_", "_45883_", "_45884_", "_45885_", "_45886_", "_45887_", "_45888_", "_45889_", "_45890_",
  "_45891_", "_45892_", "_45897_", "_45898_", "_45899_", "_45900_", "_45901_", "_45902_", "_45903_", "_45904_",
  "_45905_", "_45906_", "_45907_", "_45908_", "_45909_", "_45910_", "_45911_", "_45912_", "_45913_", "_45914_",
  "_45915_", "_45916_", "_45917_", "_45918_", "_45919_", "_45922_", "_45925_", "_45926_", "_45929_", "_45930_",
  "_45934_", "_45935_", "_45936_", "_45937_", "_45938_", "_45939_", "_45940_", "_45941_", "_45942_", "_45943_",
  "_45949_", "_45950_", "_45951_", "_45952_", "_45953_", "_45954_", "_45955_", "_45957_", "_45960_", "_45961_",
  "_45962_", "_45963_", "_45964_", "_45965_", "_45966_", "_45967_", "_45969_", "_45970_", "_45971_", "_45972_",
  "_45973_", "_45974_", "_45975_", "_45976_", "_45977_", "_45978_", "_45979_", "_45980_", "_45981_", "_45982_",
  "_45983_", "_45984_", "_45989_", "_45990_", "_45993_", "_45994_", "_45995_", "_45996_", "_45997_", "_46000_",
  "_46001_", "_46002_", "_46003_", "_46004_", "_46005_", "_46006_", "_46007_", "_46012_", "_46013_", "_46014_",
  "_46017_", "_46018_", "_46019_", "_46020_", "_46021_", "_46022_", "_46023_", "_46024_", "_46025_", "_46026_",
  "_46027_", "_46029_", "_46030_", "_46031_", "_46032_", "_46033_", "_46034_", "_46035_", "_46036_", "_46037_",
  "_46041_", "_46042_", "_46043_", "_46044_", "_46045_", "_46046_", "_46047_", "_46048_", "_46052_", "_46053_",
  "_46054_", "_46055_", "_46056_", "_46057_", "_46058_", "_46059_", "_46060_", "_46061_", "_46062_", "_46063_",
  "_46064_", "_46065_", "_46066_", "_46071_", "_46072_", "_46076_", "_46077_", "_46078_", "_46079_", "_46080_",
  "_46081_", "_46082_", "_46083_", "_46084_", "_46085_", "_46087_", "_46175_", "_47405_", "_47406_", "_47407_",
  "_47408_", "_47814_", "_47817_", "_47819_", "_47821_", "_47823_", "_47825_", "_47827_", "_47829_", "_47831_",
  "_47833_", "_47835_", "_47837_", "_47839_", "_47841_", "_47843_", "_47845_", "_47847_", "_47849_", "_47851_",
  "_47853_", "_47855_", "_47857_", "_47859_", "_47861_", "_47863_", "_47872_", "_47873_", "_47878_", "_47883_",
  "_47888_", "_47893_", "_47894_", "_47903_", "_47904_", "_47905_", "_47992_", "_47997_", "_47999_", "_48044_",
  "_48045_", "_48047_", "_48048_", "_48070_", "_48072_", "_48073_", "_48074_", "_48289_", "_48290_", "_48307_",
  "_48308_", "_48309_", "_48311_", "_48332_", "_48380_", "_48381_", "_48405_", "_48430_", "_48452_", "_48482_",
  "_48604_", "_48624_", "_48626_", "_48627_", "_48629_", "_48678_", "_48679_", "_48721_", "_48725_", "_48726_",
  "_48727_", "_48728_", "_48729_", "_48730_", "_48731_", "_48732_", "_48750_", "_48763_", "_48808_", "_48809_",
  "_48810_", "_48814_", "_48816_", "_48818_", "_48820_", "_48822_", "_48824_", "_48826_", "_48828_", "_48858_",
  "_48882_", "_48943_", "_48944_", "_48945_", "_48950_", "_48952_", "_48954_", "_48956_", "_48958_", "_48960_",
  "_48962_", "_48964_", "_48968_", "_48969_", "_48970_", "_49007_", "_50054_", "_50055_", "_50056_", "_50057_",
  "_50058_", "_50059_", "_50060_", "_50061_", "_50062_", "_50063_", "_50064_", "_50065_", "_50066_", "_50067_",
  "_50068_", "_50069_", "_50167_", "_50169_", "_50171_", "_50173_", "_50175_", "_50177_", "_50179_", "_50181_",
  "_50183_", "_50185_", "_50187_", "_50189_", "_50191_", "_50193_", "_50195_", "_50197_", "_50358_", "_50360_",
  "_50362_", "_50364_", "_50366_", "_50368_", "_50370_", "_50372_", "_50374_", "_50376_", "_50378_", "_50380_",
  "_50382_", "_50384_", "_50386_", "_50388_", "_58954_", "_58961_", "_58962_", "_58966_", "_58968_", "_58969_",
  "_58971_", "_58972_", "_58977_", "_58978_", "_58983_", "_58984_", "_58987_", "_58990_", "_58993_", "_58994_",
  "_58997_", "_59000_", "_59003_", "_59006_", "_59007_", "_59011_", "_59012_", "_59013_", "_59016_", "_59021_",
  "_59022_", "_59026_", "_59029_", "_59030_", "_59031_", "_59032_", "_59474_", "_59475_", "_59547_", "_59548_",
  "_59549_", "_59554_", "_59555_", "_59560_", "_59561_", "_59562_", "_59566_", "_59571_", "_59572_", "_59573_",
  "_59577_", "_59580_", "_59583_", "_59586_", "_59589_", "_59590_", "_59591_", "_59680_", "rebuffer2258", "rebuffer2447",
  "rebuffer2471", "rebuffer2472", "rebuffer2473", "rebuffer2476", "rebuffer2479", "rebuffer2481", "rebuffer2483", "rebuffer2484", "rebuffer2485", "rebuffer2486",
  "rebuffer2503", "rebuffer2664", "rebuffer2665", "rebuffer4197", "rebuffer4294", "rebuffer4306", "rebuffer4307", "rebuffer4761", "rebuffer4762", "rebuffer4763",
  "rebuffer4764", "rebuffer4767", "rebuffer4768", "rebuffer4773", "rebuffer6346", "rebuffer7294", "rebuffer9443", "rebuffer9444", "rebuffer9482", "rebuffer9557",
  "rebuffer9580", "rebuffer9604", "remap6174", "remap6177", "remap6178", "remap6184", "remap6185", "remap6186", "remap6192", "remap6193",
  "remap6195", "remap6201", "remap6747", "remap6753", "remap7708", "remap7709", "remap7718", "remap7719", "remap7720", "remap7722",
  "remap7723", "remap7724", "remap7725", "remap7732", "remap7733", "remap7735", "remap7737", "remap7738", "remap7739", "remap9699",
  "remap9700",
]
