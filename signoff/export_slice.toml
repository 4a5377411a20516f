# The feed points are where the top's straps land on the slice's pins (flow/slice_feeds.tcl); the rebuilt
# check holds the committed copy to the one the top's grid gives. IR is signed off on the workload with the
# higher drop: -D workload=mbist runs the other.
include = ["signoff/export_slice.limits.toml", "signoff/export_slice.sources.toml", "signoff/power_$workload.toml"]
# Release 1.1 is a functional ECO on release 1.0's routed slice: the design is read from the copy of rtl/ and
# tb/ that carries the patches of eco/ (make eco-source), and the files are the ECO's.
# -D source=eco10 reads release 1.0's RTL with the test patch alone (make walk-case-10).
design = "build/$source/export_slice.json"

[vars]
workload = "export"
source = "eco"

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
# ECO stage writes, and
# are written out again by flow/eco_frozen.py whenever the patches change.
[frozen]
start = "build/export_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "logic of release 1.0 that the functional ECO of release 1.1 took out, since the 1.1 netlist no longer needs it"
except = [
  "_35945_", "_36215_", "_36216_", "_36257_", "_36258_", "_36298_", "_36307_", "_36308_", "_36309_", "_36377_",
  "_36400_", "_36401_", "_36425_", "_36479_", "_36480_", "_36503_", "_36504_", "_36519_", "_36525_", "_36558_",
  "_36565_", "_36568_", "_36569_", "_36570_", "_36571_", "_37588_", "_39882_", "_39883_", "_39884_", "_39885_",
  "_39898_", "_39902_", "_39906_", "_39907_", "_44406_", "_44411_", "_44412_", "_44413_", "_44414_", "_44448_",
  "_44449_", "_44477_", "_44514_", "_44534_", "_44549_", "_44563_", "_44564_", "_44565_", "_44566_", "_44571_",
  "_44572_", "_44573_", "_44578_", "_44580_", "_44581_", "_44582_", "_44583_", "_44601_", "_44608_", "_44609_",
  "_44612_", "_44615_", "_44616_", "_44617_", "_44618_", "_44619_", "_44620_", "_44622_", "_44626_", "_44638_",
  "_44640_", "_44641_", "_44648_", "_44649_", "_44655_", "_44656_", "_44659_", "_44660_", "_44661_", "_44670_",
  "_44671_", "_44672_", "_44673_", "_44674_", "_44675_", "_44676_", "_44677_", "_44678_", "_44679_", "_44682_",
  "_44683_", "_44686_", "_44687_", "_44689_", "_44690_", "_44691_", "_44694_", "_44696_", "_44697_", "_44698_",
  "_44699_", "_44700_", "_44701_", "_44702_", "_44703_", "_44704_", "_44705_", "_44706_", "_44711_", "_44712_",
  "_44715_", "_44716_", "_44718_", "_44719_", "_44722_", "_44725_", "_44726_", "_44727_", "_44733_", "_44735_",
  "_44737_", "_44738_", "_44739_", "_44741_", "_44744_", "_44745_", "_44746_", "_44749_", "_44752_", "_44753_",
  "_44756_", "_44758_", "_44759_", "_44762_", "_44763_", "_44764_", "_44765_", "_44766_", "_44767_", "_44768_",
  "_44771_", "_44772_", "_44773_", "_44774_", "_44777_", "_44778_", "_44786_", "_44787_", "_44794_", "_44795_",
  "_44796_", "_44797_", "_44798_", "_44799_", "_44802_", "_44806_", "_44807_", "_44808_", "_44809_", "_44810_",
  "_44811_", "_44812_", "_44813_", "_44814_", "_44815_", "_44818_", "_44821_", "_44824_", "_44825_", "_44826_",
  "_44827_", "_44828_", "_44829_", "_44834_", "_44836_", "_44837_", "_44842_", "_44843_", "_44844_", "_44845_",
  "_44846_", "_44847_", "_44848_", "_44849_", "_44850_", "_44853_", "_44854_", "_44855_", "_44856_", "_44859_",
  "_44860_", "_44868_", "_44869_", "_44874_", "_44875_", "_44876_", "_44877_", "_44878_", "_44879_", "_44882_",
  "_44883_", "_44888_", "_44889_", "_44890_", "_44891_", "_44896_", "_44897_", "_44898_", "_44899_", "_44900_",
  "_44901_", "_44906_", "_44908_", "_44909_", "_44910_", "_44911_", "_44912_", "_44913_", "_44914_", "_44915_",
  "_44916_", "_44917_", "_44920_", "_44921_", "_44926_", "_44927_", "_44928_", "_44929_", "_44930_", "_44935_",
  "_44936_", "_44939_", "_44940_", "_44945_", "_44946_", "_44947_", "_44950_", "_44951_", "_44952_", "_44953_",
  "_44954_", "_44955_", "_44956_", "_44957_", "_44958_", "_44959_", "_44960_", "_44963_", "_44964_", "_44965_",
  "_44966_", "_44967_", "_44968_", "_44969_", "_44970_", "_44975_", "_44976_", "_44977_", "_44978_", "_44979_",
  "_44985_", "_44987_", "_44988_", "_44989_", "_44990_", "_44991_", "_44992_", "_44993_", "_44994_", "_44995_",
  "_44996_", "_44997_", "_45003_", "_45006_", "_45007_", "_45008_", "_45509_", "_45510_", "_45513_", "_45515_",
  "_45516_", "_45519_", "_45520_", "_45521_", "_45522_", "_45523_", "_45524_", "_45529_", "_45530_", "_45533_",
  "_45534_", "_45536_", "_45537_", "_45538_", "_45539_", "_45540_", "_45541_", "_45542_", "_45543_", "_45544_",
  "_45545_", "_45546_", "_45549_", "_45550_", "_45553_", "_45555_", "_45556_", "_45561_", "_45562_", "_45563_",
  "_45566_", "_45567_", "_45568_", "_45569_", "_45570_", "_45571_", "_45572_", "_45573_", "_45574_", "_45575_",
  "_45578_", "_45579_", "_45580_", "_45581_", "_45582_", "_45583_", "_45584_", "_45585_", "_45586_", "_45591_",
  "_45592_", "_45593_", "_45594_", "_45595_", "_45596_", "_45597_", "_45598_", "_45599_", "_45603_", "_45604_",
  "_45605_", "_45606_", "_45607_", "_45608_", "_45609_", "_45610_", "_45611_", "_45612_", "_45613_", "_45616_",
  "_45617_", "_45623_", "_45624_", "_45625_", "_45626_", "_45631_", "_45632_", "_45633_", "_45634_", "_45635_",
  "_45640_", "_45644_", "_45645_", "_45646_", "_45653_", "_45654_", "_45655_", "_45656_", "_45657_", "_45658_",
  "_45659_", "_45660_", "_45661_", "_45662_", "_45663_", "_45664_", "_45665_", "_45668_", "_45669_", "_45672_",
  "_45674_", "_45675_", "_45678_", "_45679_", "_45688_", "_45689_", "_45690_", "_45691_", "_45692_", "_45693_",
  "_45694_", "_45695_", "_45699_", "_45700_", "_45701_", "_45702_", "_45703_", "_45704_", "_45706_", "_45710_",
  "_45711_", "_45714_", "_45716_", "_45717_", "_45722_", "_45727_", "_45728_", "_45729_", "_45730_", "_45731_",
  "_45732_", "_45733_", "_45734_", "_45735_", "_45736_", "_45737_", "_45739_", "_45740_", "_45741_", "_45742_",
  "_45743_", "_45744_", "_45745_", "_45752_", "_45754_", "_45755_", "_45757_", "_45758_", "_45759_", "_45761_",
  "_45762_", "_45763_", "_45768_", "_45773_", "_45774_", "_45775_", "_45776_", "_45777_", "_45778_", "_45779_",
  "_45780_", "_45781_", "_45782_", "_45785_", "_45790_", "_45791_", "_45792_", "_45793_", "_45794_", "_45795_",
  "_45798_", "_45799_", "_45800_", "_45802_", "_45803_", "_45810_", "_45811_", "_45814_", "_45815_", "_45816_",
  "_45817_", "_45820_", "_45821_", "_45822_", "_45823_", "_45828_", "_45829_", "_45832_", "_45834_", "_45835_",
  "_45845_", "_45846_", "_45847_", "_45848_", "_45849_", "_45850_", "_45851_", "_45852_", "_45853_", "_45854_",
  "_45855_", "_45858_", "_45859_", "_45860_", "_45861_", "_45862_", "_45863_", "_45864_", "_45865_", "_45870_",
  "_45871_", "_45872_", "_45873_", "_45874_", "_45875_", "_45877_", "_45881_", "_45882_", "_45885_", "_45886_",
  "_45887_", "_45888_", "_45889_", "_45890_", "_45891_", "_45892_", "_45900_", "_45901_", "_45902_", "_45903_",
  "_45904_", "_45905_", "_45908_", "_45910_", "_45911_", "_45912_", "_45913_", "_45916_", "_45917_", "_45918_",
  "_45919_", "_45922_", "_45925_", "_45926_", "_45929_", "_45930_", "_45935_", "_45936_", "_45937_", "_45938_",
  "_45939_", "_45940_", "_45941_", "_45942_", "_45943_", "_45949_", "_45951_", "_45952_", "_45953_", "_45954_",
  "_45955_", "_45957_", "_45962_", "_45963_", "_45966_", "_45967_", "_45970_", "_45971_", "_45972_", "_45973_",
  "_45974_", "_45975_", "_45976_", "_45977_", "_45978_", "_45979_", "_45980_", "_45981_", "_45982_", "_45983_",
  "_45984_", "_45989_", "_45990_", "_45993_", "_45994_", "_45995_", "_45996_", "_45997_", "_46000_", "_46001_",
  "_46004_", "_46006_", "_46007_", "_46012_", "_46017_", "_46018_", "_46019_", "_46020_", "_46021_", "_46022_",
  "_46023_", "_46024_", "_46025_", "_46026_", "_46027_", "_46030_", "_46031_", "_46032_", "_46033_", "_46034_",
  "_46035_", "_46036_", "_46037_", "_46042_", "_46043_", "_46044_", "_46045_", "_46046_", "_46047_", "_46048_",
  "_46052_", "_46053_", "_46055_", "_46056_", "_46057_", "_46058_", "_46059_", "_46060_", "_46063_", "_46065_",
  "_46066_", "_46071_", "_46072_", "_46076_", "_46077_", "_46078_", "_46079_", "_46080_", "_46081_", "_46082_",
  "_46083_", "_46084_", "_46085_", "_46087_", "_46150_", "_46152_", "_46173_", "_46175_", "_46176_", "_46508_",
  "_47371_", "_47375_", "_47376_", "_47377_", "_47378_", "_47386_", "_47390_", "_47391_", "_47394_", "_47400_",
  "_47401_", "_47405_", "_47406_", "_47408_", "_47410_", "_47411_", "_47414_", "_47415_", "_47766_", "_47769_",
  "_47771_", "_47772_", "_47773_", "_47775_", "_47776_", "_47777_", "_47778_", "_47779_", "_47780_", "_47782_",
  "_47783_", "_47785_", "_47786_", "_47787_", "_47789_", "_47790_", "_47791_", "_47792_", "_47793_", "_47794_",
  "_47795_", "_47796_", "_47797_", "_47798_", "_47800_", "_47801_", "_47803_", "_47804_", "_47805_", "_47806_",
  "_47807_", "_47808_", "_47809_", "_47810_", "_47811_", "_47815_", "_47817_", "_47819_", "_47821_", "_47823_",
  "_47825_", "_47827_", "_47829_", "_47831_", "_47833_", "_47835_", "_47837_", "_47839_", "_47841_", "_47843_",
  "_47845_", "_47847_", "_47849_", "_47851_", "_47853_", "_47855_", "_47857_", "_47859_", "_47861_", "_47863_",
  "_47872_", "_47873_", "_47878_", "_47883_", "_47893_", "_47894_", "_47903_", "_47904_", "_47905_", "_47912_",
  "_47914_", "_47944_", "_48022_", "_48045_", "_48047_", "_48048_", "_48073_", "_48074_", "_48123_", "_48124_",
  "_48140_", "_48144_", "_48199_", "_48200_", "_48201_", "_48204_", "_48242_", "_48244_", "_48264_", "_48290_",
  "_48307_", "_48308_", "_48309_", "_48311_", "_48332_", "_48333_", "_48335_", "_48407_", "_48408_", "_48430_",
  "_48431_", "_48432_", "_48434_", "_48481_", "_48482_", "_48483_", "_48486_", "_48505_", "_48578_", "_48580_",
  "_48604_", "_48605_", "_48624_", "_48750_", "_48763_", "_48787_", "_48832_", "_48857_", "_48858_", "_48859_",
  "_48860_", "_48862_", "_48863_", "_48864_", "_48866_", "_48867_", "_48868_", "_48870_", "_48872_", "_48874_",
  "_48880_", "_48882_", "_48968_", "_48969_", "_48970_", "_48974_", "_48975_", "_48976_", "_48977_", "_48978_",
  "_48979_", "_48980_", "_48981_", "_48982_", "_48983_", "_48984_", "_48986_", "_48988_", "_49007_", "_49306_",
  "_49308_", "_49310_", "_49312_", "_49314_", "_49316_", "_49318_", "_49324_", "_49326_", "_49328_", "_49330_",
  "_49332_", "_50231_", "_50233_", "_50237_", "_50239_", "_50240_", "_50241_", "_50244_", "_50245_", "_50247_",
  "_50249_", "_50251_", "_50252_", "_50253_", "_50255_", "_50389_", "_50390_", "_50392_", "_50393_", "_50394_",
  "_50396_", "_50398_", "_50399_", "_50400_", "_50402_", "_50404_", "_50406_", "_50407_", "_50408_", "_50410_",
  "_50412_", "_50414_", "_50416_", "_50418_", "_50419_", "_50420_", "_53376_", "_53379_", "_53380_", "_53451_",
  "_53452_", "_53521_", "_53522_", "_53556_", "_53557_", "_53591_", "_53592_", "_53788_", "_53789_", "_54080_",
  "_54081_", "_54250_", "_54251_", "_58326_", "_58954_", "_58961_", "_58962_", "_58966_", "_58969_", "_58972_",
  "_58983_", "_58990_", "_58993_", "_58997_", "_59000_", "_59006_", "_59007_", "_59012_", "_59013_", "_59016_",
  "_59021_", "_59022_", "_59026_", "_59029_", "_59030_", "_59031_", "_59032_", "_59475_", "_59547_", "_59548_",
  "_59549_", "_59555_", "_59560_", "_59561_", "_59562_", "_59566_", "_59572_", "_59573_", "_59577_", "_59580_",
  "_59583_", "_59586_", "_59589_", "_59590_", "_59591_", "_59680_", "rebuffer2258", "rebuffer2484", "rebuffer2642", "rebuffer2683",
  "rebuffer2800", "rebuffer4193", "rebuffer4197", "rebuffer4294", "rebuffer4773", "rebuffer4790", "rebuffer6346", "rebuffer7294", "rebuffer9443", "rebuffer9444",
  "rebuffer9482", "remap6175", "remap6177", "remap6178", "remap6183", "remap6184", "remap6185", "remap6186", "remap6192", "remap6193",
  "remap6201", "remap6746", "remap6753", "remap7581", "remap7719", "remap7720", "remap7721", "remap7722", "remap7723", "remap7724",
  "remap7725", "remap7732", "remap7733", "remap7735", "remap7737", "remap7738", "remap7739", "remap9699", "remap9700",
]
