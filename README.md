# Export ordering unit

The export ordering unit sits in a shader engine between the four shader arrays and the four render backend
channels. Pixel-shader waves finish out of order. The unit parks each wave's color exports until the wave
holds the oldest raster sequence of its screen tile, and then drains the quads in order, one quad a cycle per
channel. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a slice and a top. The slice,
`export_slice`, serves one render backend channel with four 64x256 quad banks and a 256x32 descriptor
memory, and is hardened once and placed four times. The top, `export_unit`, holds the ingress ports, the
crossbar, the wave launch tracker with two 256x64 wave table memories, the APB registers, the JTAG TAP and
the memory test controller.

![routed top with four slices, the layout of releases 1.0 and 1.1](runs/export_unit_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst), and the notes for the engineers who place the unit are in
[doc/integration.rst](doc/integration.rst). The slice's layout is in
[runs/export_slice_layout.png](runs/export_slice_layout.png) (release 1.0) and
[runs/export_slice_eco_layout.png](runs/export_slice_eco_layout.png) (release 1.1, after the ECO).

## Release 1.1

**Release 1.1 is commit c5cf2c5.** Its release run, release-1.1b, is `make signoff` in a clean clone of that
commit with an empty `build/`, on 15 cores; nothing in it was stopped. It started at 01:18 and ended at
04:16 by the machine's clock (177.5 minutes; the top's whole sign-off run took 110 of them). The
record is [runs/release11.rst](runs/release11.rst), with the report lines in
[runs/release11_slice.txt](runs/release11_slice.txt), [runs/release11_unit.txt](runs/release11_unit.txt)
and [runs/release11_own_checks.txt](runs/release11_own_checks.txt).

Release 1.1 mends the lone list's rate as a functional ECO on release 1.0's routed slice. A lone eligible
parked list of n quads now leaves in n consecutive cycles: the chosen list carries its next slot on the
descriptor link, a lone choice holds one cycle to read its head's link, and a list taken afresh knows its
next slot from a link kept for it (*Export ordering unit: specification*, section Slice). The RTL and test
changes are patches in `eco/`, which `make eco` applies to a copy of `rtl/` and `tb/`, so that `rtl/` still
rebuilds release 1.0's layout. The slice keeps its outline, pins and pin order, and the top keeps release
1.0's layout over the 1.1 slice's views and GDS ([runs/eco.rst](runs/eco.rst)). The 1.1 slice's layout is in
[runs/export_slice_eco_layout.png](runs/export_slice_eco_layout.png).

- **The slice is signed off**: SIGNOFF PASS, 31 checks passed, `frozen` and `record` among them.
- **The unit is not signed off**: SIGNOFF OPEN, 30 checks passed, the gate-level run among them (24 of 24),
  and `ir` and `frozen` open on their 'tool:' rows in `signoff/pending`. Both causes show again in the
  release run: the IR check loads each slice's whole power on one node at its centre (VDD 2.6% at u_slice1,
  VSS 2.627% at u_slice0, against 1.8%), and the frozen check ends in error because the top's final DEF is
  its start byte for byte, as release 1.1 asks.
- The run rebuilt release 1.0's slice with release 1.0's final DEF (SHA-256 96892d66...), so the ECO started
  from the released layout, and the top's rebuilt final DEF is release 1.0's (df253fdb...). The ECO's final
  DEF is 313aaeb5..., eco-6's byte for byte.
- What changed from release 1.0:
  - The drain rate: a lone list of 16 quads moves 1.000 quads a cycle, against 0.516 on release 1.0's RTL
    (`make walk-case-10`, walk10; the order run's lone list cases pass at both levels in the release run).
  - The ECO, by the slice's `frozen` check: 2,969 cells added, 949 removed (each listed under `except`), 1
    resized, 0 moved, 7,885 nets rerouted; ports, pins, pin order and outline unchanged.
  - Slice: setup +31.1 ps (release 1.0: +45.7 ps), with the compare, pick and advance loop still its worst
    path; hold +16.3 ps (+17.1 ps); power 42.78 mW (42.69 mW); lines and branches 100% of 431 and 166.
  - Top: setup +27.4 ps and hold +11.5 ps as in release 1.0; power 207.2 mW (206.8 mW); mutants 30 of 30
    and 18 of 20 in control (17 of 20).
- An earlier release run, release-1.1 (bd7a321), gave the slice the same verdict; its top's gate-level run
  failed on the walk's assertions before the first reset, which 90ca3f4 mends, and a restart of the machine
  ended it before the top's verdict ([runs/release11.rst](runs/release11.rst), section The earlier release run).

Open items of release 1.1:

- `ir` and `frozen` at the top, on their 'tool:' rows (above). The top's own cells stand in for IR
  ([runs/ir.rst](runs/ir.rst)); for `frozen`, the run's input table gives the top's final DEF release
  1.0's SHA-256.
- Flat timing, one of the project's own checks, fails on one budget share in the release run: the drain's
  strip, from a slice's `rb_*` pin to the unit's `rbN_*` pin, reads 154.0 ps against the specification's 150 ps on
  `rb2_color[29]` (144.1 ps in release 1.0). The ECO's router rerouted the slice's net from `output535` to
  its `rb_color[29]` pin (19.5 fF to 22.7 fF), although the change left that net's pins alone. The path
  has +201.3 ps of slack, and the unit's sign-off times it over the views. The mend is an ECO stage that
  keeps the released wires of the port nets that the change does not touch. The stage's first detailed
  route is where they move: it changes the length of 96 of those 688 nets (eco-probe). Neither holding them
  with `dont_touch` (eco-hold: the stage's database came out byte for byte the same) nor capping their
  length at the released one (eco-cap: 94 still moved) kept them, so that mend is still to be found.
- No variant of the slice's protocol model finds a list marked known from a kept link that a read replaces
  in the same cycle, at the model's bounds; the bench's assertion holds that case (kept-probe, kept-probe-2).
- The top's two surviving control mutants, 96 (the core reset synchronizer's output held in the notice
  queue's logic) and 108 (a crossbar queue's pop held high), are release 1.0's 96 and 107 and have no test.
  108 acts on queue entries that no input reaches; 96, read as the probe mut96-probe shows, changes only the
  reset value of notice entries that are always written before they are read
  ([runs/top_signoff.rst](runs/top_signoff.rst), section Survivors of release 1.1).

## Release 1.0

**Release 1.0 is commit 2fbc747.** Its release run, release-1.0, is `make signoff` in a clean clone of that
commit with an empty `build/`. It rebuilt both levels from the RTL to GDS, ran the sign-off command on each,
and then ran the project's own checks, the IR maps and the hand-off views. The record is
[runs/release.rst](runs/release.rst).

- The slice is signed off: SIGNOFF PASS, 30 checks passed.
- The unit is **not signed off**. In release-1.0 its whole run ended SIGNOFF FAIL on one item, `record`: its setup slack of +27.4 ps lay 0.1 ps beyond the 20 ps band around a figure recorded on an older layout. Five checks were open on 'tool:' rows, and the other 25 passed, among them timing in every mode and corner, electrical, DRC, LVS, routing, power and levels.
- **Correction** (top-open, 1ad1977): four of those five rows, the constraint audit's `sdc`, `constrained`, `exceptions` and `clocks`, rested on a measurement of route-9's layout, and the claim that the audit does not finish was not true of the released layout. There each mode's audit ends in 28 to 44 minutes and the four checks pass (signoff-376072a, record-audit). The rows were removed, record-audit renewed the record (1ad1977), and a whole run of the top on the release layout, top-open (1ad1977), ends **SIGNOFF OPEN** with `ir` alone open and 30 checks passed. The unit is still not signed off, because `ir` stays open on its 'tool:' row.
- The project's own checks pass, and each fails on its spoiled case: floorplan and scan, four-state, MBIST on the routed netlists, flat timing, scan shift, the views check and the wait proofs.

Open items, each with its figure and run in [signoff/pending](signoff/pending):

- IR, on a row that starts with 'tool:', where the sign-off command cannot serve the top. The check loads
  each slice's whole power on one node at the slice's centre and fails there (2.594% VDD at u_slice1 and 2.622% VSS at u_slice0, top-open). The top's own
  cells stand in ([runs/ir.rst](runs/ir.rst)).
- Release-1.0 also listed the constraint audit as a 'tool:' row: 6.7 to 11.1 s a port in function mode
  (audit-probe, route-9), about 20 hours in all. Measured again on the release layout it takes 0.6 to 0.8 s
  a port (audit-probe-14), because the timer holds 2.6 million paths there against 37.7 million
  ([runs/constraint_audit.rst](runs/constraint_audit.rst)).
- In release 1.0 a lone eligible parked list drains one quad every other cycle, because a list that has just
  been walked sits out the next choice (listed then as `lone_list_drain`). Release 1.1's design drains it one
  quad a cycle, and the row was removed once its case passed there (bench11).

The head latency limit is met by construction since fca263c. Each port has one holding register with an
exact ready flop, and grants are decided a cycle ahead, so no accepted export waits behind two arbitrations.
`make proof-skid-worst` proves every export granted within 5 edges of its acceptance (k-induction), so an
eligible export reaches its render backend port within 11 cycles against the limit of 12.

**RTL freeze: commit 656e87e.** Later RTL changes, each with its reason in its commit, are fca263c (the
ingress and crossbar, from the failing latency proof), cb3fa5a (a lane drop of a retired wave slot, from the
review of that change) and cb46446 (an assertion on the notice queue, which no netlist holds).

## Targets and results

Every figure is from release-1.1b (commit c5cf2c5) unless the last column names another run of
[runs/README.rst](runs/README.rst); release 1.0's figure follows in brackets where it differs. Timing is at
the slow corner with 5% derates (10% on the memories, which have only a typical view, so every path through
a memory is an estimate) and 30 ps setup uncertainty. Hold is at the fast corner with 8 ps. Power and IR
rest on the specification's per-access estimates for the memories, so they are estimates too.

| target (specification) | slice | top | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, 31 checks | SIGNOFF OPEN: `ir` and `frozen` open on 'tool:' rows, 30 checks passed (release 1.0: FAIL on `record`, then OPEN with `ir` alone in top-open) | release-1.1b |
| core clock 1.0 GHz, setup at SS | +31.1 ps (+45.7 ps) | +27.4 ps | release-1.1b |
| hold at FF | +16.3 ps (+17.1 ps) | +11.5 ps | release-1.1b |
| modes func, shift, mbist at SS and FF | all nine scenes with TT | all nine scenes with TT | release-1.1b |
| one quad a cycle per slice while tile order allows | a lone list of 16 quads: 1.000 quads a cycle (0.516) | | release-1.1b (order run), walk10 (`make walk-case-10`) |
| flat timing of both levels | | setup +15.2 ps (+22.1 ps), hold +11.9 ps, skew 28.3 ps over 35,533 registers; **fails** the strip share, 154.0 of 150 ps (144.1 ps) | release-1.1b (`make flat-timing`) |
| throughput at least 3.9 quads a cycle | | 4.000 (`+test=workload`) | release-1.1b |
| head latency at most 12 cycles | | proved: every export granted within 5 edges of acceptance, so at most 11 cycles | release-1.1b (`make proof-skid-worst`) |
| SLVT at most 25% of cells | 8.6% of the final cells (8.4% at placement) | 3.2% | release-1.1b (ECO stage; `make check`) |
| slice about 1.6:1 at 54% | 1.60:1, core 184.9 x 115.6 um, sized at 54%, 55.8% placed (release 1.0's floorplan, kept) | | release-1.1b (`make check`) |
| channels between slices at most 12 um | | 11.88 um | release-1.1b (`make check`) |
| signals on M1 to M6 (slice), to M7 (top) | M6 | M7, nothing on M8 and M9 | release-1.1b (`make check`) |
| scan chains within 10% | 837 to 845, 8 of 8 shift (837 to 838) | 837 to 867 over all 42 chains (3.6%), 42 of 42 shift | release-1.1b (`make scan-shift`, `make check`) |
| static IR, slice 0.6% and top 1.8% at peak (3% at 1.25 x peak, shared) | 0.392% on both workloads, fed at the top's strap landings | top's own cells 1.402% (export) and 1.136% (MBIST), about 1.79% at peak with the slice's; the check fails at the slices' load nodes (tool row) | release-1.1b (`make ir-maps`) |
| MBIST passes on the final netlist | | clean and faulted runs pass on the routed top with four routed 1.1 slices | release-1.1b (`make mbist-netlist`) |
| DRC and LVS | 0 markers beyond the stock rules (46 of 228 windows), LVS clean | 0 markers beyond the stock rules (316 of 1,580 windows), LVS clean | release-1.1b |
| mutants (26 of 30, 14 of 20 in control) | 29 of 30, 19 of 20 | 30 of 30, 18 of 20 (17 of 20); survivors 96 and 108 have no test | release-1.1b |
| coverage 90% of lines and branches | 100% / 100% of 431 and 166 | 98.6% / 95.4% (95.1%) | release-1.1b |
| die area (slice 21,300 to 22,100 um2, top at most 155,000) | 21,692 um2 | 150,921 um2 | release-1.1b |
| power at peak (estimate) | 42.8 mW (export), 40.0 mW (MBIST) | 207.2 mW (export), 195.4 mW (MBIST) | release-1.1b |

The project's own checks stand beside the sign-off command. They are the floorplan and scan check
(`make check`), the scan shift simulation (`make scan-shift`), the four-state run (`make four-state`), the
memory test on the netlists (`make mbist-netlist`) and flat timing across the levels (`make flat-timing`).
Each is seen to fail on a spoiled input (`make check-cases`, and the failing case inside `make own-checks`).

## Building

Everything is rebuilt from this checkout with `make`:

| command | what it does |
|---|---|
| `make synth`, `make place` | both levels through synthesis or placement |
| `make gds` | both levels to GDS, the slice first and the top over its views |
| `make signoff` | release 1.0's levels to GDS, the slice's functional ECO of release 1.1 and the top's GDS over it, then the sign-off command on the 1.1 slice and on the top over it, the project's own checks, the IR maps and the hand-off views; from a clean checkout it rebuilds everything |
| `make eco`, `make eco-unit-gds` | release 1.1's slice: the patches of `eco/` on a copy of `rtl/` and `tb/`, the ECO on release 1.0's routed slice, its GDS and views in `build/export_slice_eco/`; and the top's released layout streamed with that slice's GDS into `build/export_unit_eco/` |
| `make walk-case-10` | the test patch of release 1.1 alone on release 1.0's RTL: the order run must fail on the lone list's rate, which it prints (0.516 quads a cycle for a list of 16); with `WALK10_PATCHES` naming the RTL patch too, the check fails |
| `make own-checks` | four-state simulation, memory test on the netlists, scan shift, flat timing, each with its failing case |
| `make proof-skid` and `-holding`, `-worst`, `-tight` | the ingress and crossbar wait proofs: 6 edges at the limit, 5 edges for every export, 4 edges failing with a trace |
| `make ir-maps` | IR map pictures of both rails of both levels on both workloads, from the sign-off runs |
| `make views` | the hand-off views of both levels in `build/views/`, the slice's from release 1.1's ECO and the top's from its released layout over that slice: GDS, LEF, Liberty at the slow, typical and fast corners, final netlist, SPEF, the constraints of each mode at the ports, each clock's mean register arrival, and `manifest.txt` with every file's size and SHA-256 |
| `make check-views`, `make check-views-cases` | the top's abstract and slow timing view in a wrapper with registers outside it, timed against the port budgets, with the abstract's pin sides and M9 supply pins; and the spoiled views that it must fail on |
| `make check`, `make check-cases` | the floorplan and scan check on each level, and its cases that must fail |
| `make clean-flow` | removes both levels' build folders |
| `make model` | the two protocol models, which must pass, and their wrong variants, which must fail (Rumur 2025.02.02, the Debian package rumur; in CI) |
| `bash .ci/run` | what CI runs on every landing |

Stages rerun when the content of their inputs changes. Build outputs go to `build/`, which may be a link to
a larger disk. The sign-off configurations in `signoff/` read `build/`, so keep `BUILD` at its default for
anything that the sign-off command reads.

In release-1.0 on 15 cores, both levels reached GDS in 28 minutes, the slice's sign-off run took 29 minutes
and its MBIST power and IR 15, and the top's run took 134 minutes, with its function and MBIST constraint
audits stopped two minutes after they started. The top's run can need up to 36 GB of memory.
Correction: those audits finish, and nothing is stopped any more. With them, `make signoff` took 283.7
minutes and the top's run 179 of them (signoff-376072a). In release-1.1b (c5cf2c5, 15 cores), `make signoff` took 177.5
minutes: 20.6 to reach GDS at both levels with the ECO, 16.2 and 8.4 for the slice's runs, 109.6 for the
top's whole run (its three audits about 55) and 16.6 for its MBIST power and IR. The command runs the three audits one after
another, 28 to 44 minutes each, after the timing of every mode and corner, and holds its later heavy steps
while they run (in top-open, beside other runs, the top's whole run took 226 minutes).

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
