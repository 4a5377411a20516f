# Export ordering unit

The export ordering unit sits in a shader engine between the four shader arrays and the four render backend
channels. Pixel-shader waves finish out of order; the unit parks each wave's color exports until the wave holds
the oldest raster sequence of its screen tile, then drains the quads in order, one quad a cycle per channel.
It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a slice, `export_slice` (one render backend channel,
four 64x256 quad banks and a 256x32 descriptor memory), hardened once and placed four times, and a top,
`export_unit` (ingress ports, crossbar, wave launch tracker with two 256x64 wave table memories, APB registers,
JTAG TAP and the memory test controller).

![routed slice](runs/export_slice_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

**Status: not signed off.** The slice is signed off: its whole run on the current RTL (run signoff-6, a clean
clone of 7d4e9d6, over the layout of route-3, which the flow rebuilds bit for bit) gives SIGNOFF PASS. The top ([picture](runs/export_unit_layout.png)) is routed over four slices
(route-9, 628220d). Its whole sign-off run (signoff-top-4, a822fee) ends SIGNOFF FAIL: timing in all nine
scenes, DRC, LVS, routing, power and every function and logic check pass, IR fails only at the slices' load
nodes, the constraint audit behind sdc, constrained, exceptions and clocks was stopped after 45 minutes of
what would have taken about two days, and levels failed because the slice's run then predated the RTL
freeze. With the slice run again (signoff-6), a partial run of the top's levels check passes
([runs/top_signoff.rst](runs/top_signoff.rst)). Open items, each with its figure in
[signoff/pending](signoff/pending):

- An export that lands in its port's skid register can take up to 15 cycles to its render backend port,
  against the 12-cycle limit (proved by `make proof-skid-worst`; exports that go straight into the holding
  register are proved within 12).
- The sign-off command's IR check at the top loads each slice's whole power on one node at the slice's
  centre and fails there (2.62%); this row starts with 'tool:'. The top's own cells drop 1.439% at most,
  which is the figure that stands in for it ([runs/ir.rst](runs/ir.rst)).
- The sign-off command's constraint audit, which sdc, constrained, exceptions and clocks read, took about
  11 s a port at the top against 0.5 s at the slice, about two days for the three modes. It was stopped,
  and the cause is not found; an early run of sdc, constrained and exceptions on the top's synthesized
  netlist, without the slice's timing view or parasitics, passes in 99 s. Flat timing stands in for the
  clock arrival part.

**RTL freeze: commit 656e87e.** Its last change, the reset synchronizers' test bypass built of library cells,
came from the top's crossing check. From here on an RTL change needs a reason from a report, a review or a
failing test; the open latency item above is such a reason. No RTL has changed since.

## Targets and results

Figures name the run in [runs/README.rst](runs/README.rst) and the commit that made them. Timing is at the
slow corner with 5% derates (10% on the memories, which have only a typical view, so every path through a
memory is an estimate) and 30 ps setup uncertainty; hold is at the fast corner with 8 ps. Power and IR rest on
the requirements' per-access estimates for the memories, so they are estimates too.

| target (specification) | slice | top | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: sdc, constrained, exceptions and clocks not judged (audit stopped), levels (slice run older than the freeze; passes in a partial run after signoff-6), ir open (tool row) | slice signoff-6 7d4e9d6; top signoff-top-4 on route-9 (628220d, run at a822fee) |
| core clock 1.0 GHz, setup at SS | +45.7 ps (sign-off) | +7.2 ps (sign-off); +9.9 ps in flat timing | slice signoff-6; top signoff-top-4, `make flat-timing` on route-9 |
| hold at FF | +17.1 ps (sign-off) | +12.5 ps (sign-off); +12.8 ps in flat timing | same |
| modes func, shift, mbist at SS and FF | all six scenes (sign-off) | all six scenes (sign-off and flat timing) | same |
| flat timing of both levels | | passes: setup +9.9 ps, hold +12.8 ps, every boundary share met, slices' registers 7.0 to 10.7 ps ahead of the top's, skew 24.9 ps over 35,403 registers | `make flat-timing`, route-9 |
| throughput at least 3.9 quads a cycle | | 4.000 (`+test=workload`) | bench, 2fca690 |
| head latency at most 12 cycles | | 11 measured over all runs; 15 proved possible from a skid register | bench 2fca690; `make proof-skid-worst` |
| SLVT at most 25% of cells | 8.4% | 6.2% | floorplan check, route-9 |
| slice about 1.6:1 at 54% | 1.60:1, 184.9 x 115.6 um, sized at 54%, 56.7% once routed | | floorplan check; signoff-6 |
| channels between slices at most 12 um | | 11.88 um | floorplan check, route-9 |
| signals on M1 to M6 (slice), to M7 (top) | M6 | M7, nothing on M8 and M9 | floorplan check, route-9 |
| scan chains within 10% | 837 to 838 | 837 to 858 over all 42 chains (2.5%); 42 of 42 shift | floorplan check, `make scan-shift`, route-9 |
| static IR, slice 0.6% and top 1.8% at peak (3% at 1.25 x peak, shared) | 0.392% on both workloads, fed at the top's strap landings | top's own cells 1.439% (export) and 1.206% (MBIST); the check fails at the slices' load nodes (tool row) | signoff-6, slice MBIST run; signoff-top-4 and a partial MBIST run on route-9 |
| MBIST passes on the final netlist | | clean and faulted runs pass on the routed top with four routed slices | `make mbist-netlist`, route-9 |
| DRC and LVS | 0 markers beyond the stock rules, LVS clean | 0 markers beyond the stock rules on 316 windows, LVS clean | signoff-6; signoff-top-4 |
| mutants (26 of 30, 14 of 20 in control) | 29 of 30, 18 of 20 | 29 of 30, 17 of 20 (survivors analysed in runs/top_signoff.rst) | slice signoff-6; top partial run at 586702a |
| coverage 90% of lines and branches | 100% / 100% | 98.5% / 95.1% | signoff-6; signoff-top-4 |

Own scripts that stand beside the sign-off command: the floorplan and scan check (`make check`), the scan shift
simulation (`make scan-shift`), the four-state run (`make four-state`), the memory test on the netlists
(`make mbist-netlist`) and flat timing across the levels (`make flat-timing`). Their state is in
[signoff/pending](signoff/pending).

## Building

Everything is rebuilt from this checkout with `make`:

| command | what it does |
|---|---|
| `make synth`, `make place` | both levels through synthesis or placement |
| `make gds` | both levels to GDS, the slice first and the top over its views |
| `make signoff` | every level from a clean build to GDS, then the sign-off command and the project's own checks |
| `make own-checks` | four-state simulation, memory test on the netlists, scan shift, flat timing, each with its failing case |
| `make proof-skid` and `-holding`, `-worst`, `-tight` | the ingress and crossbar wait proofs (`proof-skid` is the open latency item and fails) |
| `make ir-maps` | IR map pictures of both rails of both levels on both workloads, from the sign-off runs |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at the slow, typical and fast corners, final netlist, SPEF, the constraints of each mode at the ports, each clock's mean register arrival, and `manifest.txt` with every file's size and SHA-256 |
| `make check-views`, `make check-views-cases` | the top's abstract and slow timing view in a wrapper with registers outside it, timed against the port budgets, with the abstract's pin sides and M9 supply pins; and the spoiled views that it must fail on |
| `make check`, `make check-cases` | the floorplan and scan check on each level, and its cases that must fail |
| `make model` | the two protocol models (needs the Debian package rumur; not in CI) |
| `bash .ci/run` | what CI runs on every landing |

Stages rerun when the content of their inputs changes. Build outputs go to `build/`.

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/` for each level. Only its SIGNOFF PASS signs a
  level off.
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
| `tests/cases/` | inputs that the project's own checks must fail on |
| `runs/` | run table, run records, report excerpts and layout pictures |
| `doc/` | specification, interface, design review |
