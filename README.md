# Export ordering unit

The export ordering unit sits in a shader engine between the four shader arrays and the four render backend
channels. Pixel-shader waves finish out of order. The unit parks each wave's color exports until the wave
holds the oldest raster sequence of its screen tile, and then drains the quads in order, one quad a cycle per
channel. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a slice and a top. The slice,
`export_slice`, serves one render backend channel with four 64x256 quad banks and a 256x32 descriptor
memory, and is hardened once and placed four times. The top, `export_unit`, holds the ingress ports, the
crossbar, the wave launch tracker with two 256x64 wave table memories, the APB registers, the JTAG TAP and
the memory test controller.

![routed top with four slices, release 1.2](runs/export_unit_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst), and the notes for the engineers who place the unit are in
[doc/integration.rst](doc/integration.rst). The slice's layout is in
[runs/export_slice_eco_layout.png](runs/export_slice_eco_layout.png) (releases 1.1 and 1.2, after the ECO)
and [runs/export_slice_layout.png](runs/export_slice_layout.png) (release 1.0, the ECO's start).

## Release 1.2

**Release 1.2 is commit e56aae0.** Its release run, release-1.2, is `make signoff` in a clean clone of that
commit with an empty `build/`, on 15 cores. It started at 22:44 by the machine's clock and ended at 02:13
(the slice's two runs took 34 minutes, the top's whole run 121 and its MBIST power and IR 21). The record
is [runs/release12.rst](runs/release12.rst), with the report lines in
[runs/release12_slice.txt](runs/release12_slice.txt) and [runs/release12_unit.txt](runs/release12_unit.txt).
The top's verdict is from top-1.2b, the top's whole sign-off run at 59e55c2 on release-1.2's own build, after
record-12b had renewed the constraint audit's recorded figures on that layout
([runs/top12b_unit.txt](runs/top12b_unit.txt)). A clean `make signoff` of 59e55c2 or of a later commit has
not been run. The project's own checks ran beside the release run on the working build of e56aae0
(own-1.2), whose final DEFs equal the release run's, and pass there with the floorplan check of 5de1611
([runs/own12_checks.txt](runs/own12_checks.txt)). The commits after e56aae0 change no input of a layout.

Release 1.2 mends three defects in the top's own logic and lays the top out again over release 1.1's slice,
which does not change.

- A core reset no longer makes the other clock domain read cleared data as valid. The MBIST controller's
  aborted bit and the register file's error bit reset to 1, and the fail bits, the read data and the APB
  bridge's command have no reset, so a reading in the two edges before the reset is seen reads aborted or
  an error, or the whole answer from before the reset (*Export ordering unit: specification*, section
  Clock domains, resets and crossings).
- The launch port takes a launch every cycle at 5-quad waves. A lookup of the oldest buffered wave record's
  own tag writes that record in place of the read, and the launch tracker counts a notice that sits in a
  slice's input register against the slice's tile entries (specification, sections Launch and admission,
  and Ingress and wave table).
- The top is synthesized and laid out by the released flow over the 1.1 slice's views. Its ECO stage then
  cuts each strip buffer chain back to the buffer at the slice's pin and the one at the port, and gives
  every output port that logic drives its buffer back ([runs/release12.rst](runs/release12.rst)).

Verdicts:

- **The slice is signed off**: SIGNOFF PASS, 31 checks passed, `frozen` and `record` among them, with every figure release 1.1's.
- **The unit is not signed off**: SIGNOFF OPEN in top-1.2b, 30 checks passed, `record`, gatesim (24 of 24),
  crossings, slack, electrical, DRC and LVS among them. Only `ir` is open, on its 'tool:' row, and the cause
  of that row shows again in this run with the same figures as in release-1.2.
- Release-1.2 rebuilt release 1.0's slice (final DEF 96892d66...) and the ECO's (313aaeb5...) byte for byte,
  and the top's final DEF is 73180a14..., the working build's (top-12c).

What changed from release 1.1, each new test failing on release 1.1's RTL (bench-12) and passing here:

- MBIST status captured during a core reset (`+test=reset_core,reset_status`): 0 of 9 captures read done, and
  9 of 9 read aborted after the release (release 1.1: 9 of 9 read done with no fail bit, a clean pass for a
  failed part).
- APB reads overtaken by a core reset (`+test=reset_side,reset_apb`): 30 end with `pslverr` and 31 with the
  true ID, none OKAY with other data (release 1.1: 14 OKAY with 0x00000000).
- 5-quad waves (`+test=hotspot,launch_rate5`): 4.000 quads a cycle and 0.800 launches a cycle (release 1.1:
  3.333 and 0.667).
- Top: sign-off setup +13.2 ps and hold +12.3 ps (release 1.1: +27.4 ps, +11.5 ps), power 208.0 mW
  (207.2 mW), 40,074 synthesized cells (39,224), 8,357 um2 of cells (8,046 um2); flat timing's strip 124.3 ps
  (154.0 ps, over its share), so release 1.1's open strip item is closed. The top's `frozen` check and its
  'tool:' row are gone, since the top is no longer a kept layout.

Since release 1.2, with no change to the RTL, the testbench or a layout:

- The interface and the specification state that a wave of one quad can cost its port and the other port
  of its wave table copy one cycle each (*Export ordering unit: interface*, Rates and latency).
- `make model` also runs the slice's protocol model with 4-quad waves (`slice_deep`). There the variant that
  marks a list known from its kept link while a read in the same cycle replaces the link stops on the kept
  link's check, which no size of the model caught before (model-4, [runs/model4.rst](runs/model4.rst)).
- The top's three surviving control mutants are proven equal to the RTL with the MBIST enable low, and
  `make signoff` runs the proofs (see Open items).

Open items of release 1.2:

- `ir` at the top, on its 'tool:' row in `signoff/pending`. The check loads each slice's whole power on one
  node at the slice's centre and fails there (VDD 2.6043% at u_slice1, VSS 2.6277% at u_slice0, against
  1.8%, in release-1.2 and top-1.2b). The top's own cells stand in: 1.249% (VDD) and 1.524% (VSS) on the
  export workload, by `flow/ir_map.py` over the same runs' voltages ([runs/ir.rst](runs/ir.rst)).
- Three control mutants of the top survive the bench and have no test, and the sign-off command counts
  them. Each is proven equal to the RTL where the unit reads it, with the MBIST enable low (mproof-1 and
  mproof-2, [runs/mutant_proofs.rst](runs/mutant_proofs.rst)): 96 by `make proof-mutant-96`, 99 by
  `make proof-mutant-99` and 108 by `make proof-mutant-108`. Read in the sign-off netlist, 96 keeps slice 1's
  notice entry 0 from taking entry 1 when the head notice leaves, which shows only on `note_*` while
  `note_valid` is low. 99 holds the live flag of slice 2's first notice entry at 0 in the lane head's notice
  hold, and that flag is never high. 108 lets entry 1 of slice 2's lane take entry 2's port, wave and tile,
  which are read only while the entry is fresh or against a live notice. All three rest on no notice waiting
  while a slice's `note_ready` is low, which `make proof-notice-mbist` also proves across MBIST runs. The
  crossbar's payload registers are compared through their controls only, the step from that fact to equal
  outputs during MBIST is argued and not proven, and scan is not covered.
- A core reset whose edge meets the very edge at which the TAP captures MBIST_STATUS, or the APB bridge
  takes a response, can leave the aborted or error bit undecided between the flops that read it, so the
  bits of one capture might disagree. This follows from the design of the crossing and is not tested.
- The new tests have limits: `reset_apb` tries one reset length (10 ns), `reset_status` one failing macro,
  and `launch_rate5` measures after a fixed 500 cycles of settling.

## Earlier releases

- **Release 1.1, commit c5cf2c5** (release-1.1b, [runs/release11.rst](runs/release11.rst)): a functional ECO
  on release 1.0's routed slice, so that a lone eligible list drains one quad a cycle. The slice was signed
  off. The top kept release 1.0's layout, streamed with the 1.1 slice's GDS by a rule of the Makefile
  (`make eco-unit-gds`) that runs at that commit, and ended SIGNOFF OPEN with `ir` and `frozen` on 'tool:'
  rows.
- **Release 1.0, commit 2fbc747** (release-1.0 and top-open, [runs/release.rst](runs/release.rst)): both
  levels from the RTL. The slice was signed off; the top ended SIGNOFF OPEN with `ir` on its 'tool:' row.

The head latency limit is met by construction since fca263c. Each port has one holding register with an
exact ready flop, and grants are decided a cycle ahead, so no accepted export waits behind two arbitrations.
`make proof-skid-worst` proves every export granted within 5 edges of its acceptance (k-induction), so an
eligible export reaches its render backend port within 11 cycles against the limit of 12.

**RTL freeze: commit 656e87e.** Later RTL changes, each with its reason in its commit, are fca263c (the
ingress and crossbar, from the failing latency proof), cb3fa5a (a lane drop of a retired wave slot, from the
review of that change), cb46446 (an assertion on the notice queue, which no netlist holds), the slice's
patches in `eco/` (release 1.1) and 3b9786e (the top's reset crossings and launch rate, release 1.2).

## Targets and results

Every figure names its run of [runs/README.rst](runs/README.rst); release 1.1's figure follows in brackets
where it differs. Release-1.2 ran on commit e56aae0, and own-1.2 on the working build of the same commit, whose
final DEFs equal release-1.2's. Top-1.2b ran the top's sign-off again at 59e55c2 on release-1.2's build, and
every figure of the top that it shares with release-1.2 is the same. Timing is at
the slow corner with 5% derates (10% on the memories, which have only a typical view, so every path through
a memory is an estimate) and 30 ps setup uncertainty. Hold is at the fast corner with 8 ps. Power and IR
rest on the specification's per-access estimates for the memories, so they are estimates too.

| target (specification) | slice | top | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, 31 checks | SIGNOFF OPEN, `ir` open on its 'tool:' row, 30 checks passed | release-1.2 (slice), top-1.2b (top) |
| core clock 1.0 GHz, setup at SS | +31.1 ps | +13.2 ps (release 1.1: +27.4 ps) | release-1.2 |
| hold at FF | +16.3 ps | +12.3 ps (+11.5 ps) | release-1.2 |
| modes func, shift, mbist at SS and FF | all nine scenes with TT | all nine scenes with TT | release-1.2 |
| one quad a cycle per slice while tile order allows | a lone list of 16 quads: 1.000 quads a cycle | | release-1.2 (order run), walk10 (`make walk-case-10`) |
| flat timing of both levels | | setup +12.9 ps, hold +12.8 ps, skew 34.2 ps over 35,581 registers; strip 124.3 ps of its 150 ps share (154.0 ps in release 1.1) | own-1.2 (`make flat-timing`) |
| throughput at least 3.9 quads a cycle | | 4.000 (`+test=workload`), 4.000 at 5-quad waves (`launch_rate5`; release 1.1: 3.333) | release-1.2 |
| head latency at most 12 cycles | | proved: every export granted within 5 edges of acceptance, so at most 11 cycles | `make proof-skid-worst` on 3b9786e |
| SLVT at most 25% of cells | 8.6% of the final cells (8.4% at placement) | 3.1% | release-1.1b (ECO stage), own-1.2 (`make check`) |
| slice about 1.6:1 at 54% | 1.60:1, core 184.9 x 115.6 um, sized at 54%, 55.8% placed (release 1.0's floorplan, kept) | | own-1.2 (`make check`) |
| channels between slices at most 12 um | | 11.88 um | own-1.2 (`make check`) |
| signals on M1 to M6 (slice), to M7 (top) | M6 | M7, nothing on M8 and M9 | own-1.2 (`make check`) |
| scan chains within 10% | 837 to 845, 8 of 8 shift | 837 to 872 over all 42 chains (4.2%), 42 of 42 shift | own-1.2 (`make scan-shift`, `make check`) |
| static IR, slice 0.6% and top 1.8% at peak (3% at 1.25 x peak, shared) | 0.392% on both workloads, fed at the top's strap landings | top's own cells 1.249% (VDD) and 1.524% (VSS) on export, about 1.92% at peak with the slice's; the check fails at the slices' load nodes (tool row) | release-1.2 |
| MBIST passes on the final netlist | | clean and faulted runs pass on the routed top with four routed 1.1 slices | own-1.2 (`make mbist-netlist`) |
| DRC and LVS | 0 markers beyond the stock rules, LVS clean | 0 markers beyond the stock rules (316 of 1,580 windows), LVS clean | release-1.2 |
| mutants (26 of 30, 14 of 20 in control) | 29 of 30, 19 of 20 | 30 of 30, 17 of 20; survivors 96, 99 and 108 have no test and are proven equal to the RTL with MBIST off | release-1.2, top-1.2b; mproof-1 and mproof-2 (the proofs) |
| coverage 90% of lines and branches | 100% / 100% | 98.6% / 95.5% | release-1.2 |
| die area (slice 21,300 to 22,100 um2, top at most 155,000) | 21,692 um2 | 150,921 um2 | release-1.2 |
| power at peak (estimate) | 42.8 mW (export), 40.0 mW (MBIST) | 208.0 mW (export), 195.5 mW (MBIST) | release-1.2 |

The project's own checks stand beside the sign-off command. They are the floorplan and scan check
(`make check`), the scan shift simulation (`make scan-shift`), the four-state run (`make four-state`), the
memory test on the netlists (`make mbist-netlist`) and flat timing across the levels (`make flat-timing`).
Each is seen to fail on a spoiled input (`make check-cases`, and the failing case inside `make own-checks`).

## Building

Everything is rebuilt from this checkout with `make`:

| command | what it does |
|---|---|
| `make synth`, `make place` | both levels through synthesis or placement |
| `make gds` | both levels to GDS: release 1.0's slice, the functional ECO that makes the 1.1 slice, and the top over the 1.1 slice's views |
| `make signoff` | `make gds`, then the sign-off command on the 1.1 slice and on the top over it, the project's own checks, the IR maps and the hand-off views; from a clean checkout it rebuilds everything |
| `make eco` | the slice of releases 1.1 and 1.2: the patches of `eco/` on a copy of `rtl/` and `tb/`, the ECO on release 1.0's routed slice, its GDS and views in `build/export_slice_eco/` |
| `make walk-case-10` | the test patch of release 1.1 alone on release 1.0's RTL: the order run must fail on the lone list's rate, which it prints (0.516 quads a cycle for a list of 16); with `WALK10_PATCHES` naming the RTL patch too, the check fails |
| `make own-checks` | four-state simulation, memory test on the netlists, scan shift, flat timing, each with its failing case |
| `make proof-skid` and `-holding`, `-worst`, `-tight` | the ingress and crossbar wait proofs: 6 edges at the limit, 5 edges for every export, 4 edges failing with a trace |
| `make proof-mutant-96`, `-99`, `-108` and their `-mbist` cases | miters that prove the top's three surviving control mutants equal to the RTL with MBIST off, and fail with the MBIST enable free |
| `make proof-notice-mbist`, `proof-notice-mbist-nohold` | no notice waits while a slice's `note_ready` is low, MBIST runs included; with the tracker's `mbist_hold` free it fails |
| `make ir-maps` | IR map pictures of both rails of both levels on both workloads, from the sign-off runs |
| `make views` | the hand-off views of both levels in `build/views/`, the slice's from release 1.1's ECO and the top's from its layout over that slice: GDS, LEF, Liberty at the slow, typical and fast corners, final netlist, SPEF, the constraints of each mode at the ports, each clock's mean register arrival, and `manifest.txt` with every file's size and SHA-256 |
| `make check-views`, `make check-views-cases` | the top's abstract and slow timing view in a wrapper with registers outside it, timed against the port budgets, with the abstract's pin sides and M9 supply pins; and the spoiled views that it must fail on |
| `make check`, `make check-cases` | the floorplan and scan check on each level, and its cases that must fail |
| `make clean-flow` | removes both levels' build folders |
| `make model` | the two protocol models, the slice's at two sizes, which must pass, and their wrong variants, which must fail (Rumur 2025.02.02, the Debian package rumur; in CI) |
| `bash .ci/run` | what CI runs on every landing |

Stages rerun when the content of their inputs changes. Build outputs go to `build/`, which may be a link to
a larger disk. The sign-off configurations in `signoff/` read `build/`, so keep `BUILD` at its default for
anything that the sign-off command reads.

In release-1.2 (e56aae0, 15 cores), both levels reached GDS in 25 minutes, the slice's whole sign-off run
took 24.8 and its MBIST power and IR 9.1, and the top's whole run 121 minutes, of which its three constraint
audits, one after another, took about 59. The command holds its later heavy steps while the audits run. The
top's run can need up to 36 GB of memory. In release-1.1b the top's MBIST power and IR took 16.6 minutes and
the last step of `make signoff` about 6.

## Release procedure

A release is the commit whose `make signoff`, run in a clean clone with an empty `build/`, gives the
verdicts that the README states.

1. Before the release run, the cause of each 'tool:' row in `signoff/pending` is shown again on the layout
   that the release signs: the check is run on that layout, or its cause is measured there again, and the
   row names that run. A row whose cause no longer shows is removed, and its check must pass in the release
   run.
2. Figures that moved since the last record are renewed by a recorded partial run of their checks on that
   layout (`signoff run ... --only CHECKS --record`), and `runs/signoff.csv` is committed.
3. The release run is started early in a session, since it can take five hours. Nothing stops a check of
   the sign-off command from outside in a release run: every check runs until it ends or meets the
   command's own time-out.
4. The report excerpts go to `runs/` with a row in the run table, and the README names the run and commit of
   every figure.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command (1.6d), configured in `signoff/` for each level. Only its SIGNOFF PASS
  signs a level off.
- Synthesis, place and route, the simulator and the equivalence checker named in [tools/README.rst](tools/README.rst),
  which also gives their versions and the steps each one runs. Everything that names them lives in `tools/`.
- OpenROAD (pictures from DEF), KLayout (GDS merge), Verilator, Yosys, SymbiYosys with the yices solver
  (the wait proofs), and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, memory models, own check scripts |
| `model/` | Murphi protocol models |
| `constraints/` | SDC per level and mode |
| `flow/` | one Tcl script per layout stage, the floorplan check, flat timing |
| `tools/` | tool commands, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design files for the sign-off command |
| `tests/cases/` | inputs of the project's own checks and the spoiled cases they must fail on |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `doc/` | specification, interface, design review, integration notes |
