# Export ordering unit

The export ordering unit sits in a shader engine between the four shader arrays and the four render backend
channels. Pixel-shader waves finish out of order; the unit parks each wave's color exports until the wave holds
the oldest raster sequence of its screen tile, then drains the quads in order, one quad a cycle per channel.
It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as a slice, `export_slice` (one render backend channel,
four 64x256 quad banks and a 256x32 descriptor memory), hardened once and placed four times, and a top,
`export_unit` (ingress ports, crossbar, wave launch tracker with two 256x64 wave table memories, APB registers,
JTAG TAP and the memory test controller).

![routed slice](runs/export_slice_layout.png)

![routed top, route-14](runs/export_unit_layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the reviews of the plan are in
[doc/design_review.rst](doc/design_review.rst), and the notes for the engineers who place the unit are in
[doc/integration.rst](doc/integration.rst).

**Status: not signed off, and not yet released.** The slice is signed off: its whole run on the current RTL
(signoff-slice-7, a clean clone of e8eb7c6, over the slice's layout, which the flow rebuilt bit for bit from
the floorplan) gives SIGNOFF PASS. The top ([picture](runs/export_unit_layout.png)) is routed over four
slices. Its last whole run, signoff-top-5 on route-12 (cb3fa5a), ends SIGNOFF FAIL on three items: one input
without a port buffer (`exp3_valid`), mended in e8eb7c6 and passing in partial-13 on route-13; `levels`,
which passes on route-13 once the slice was run again (levels-13); and `record`, because that run was not
made with `--record` after the ingress change moved the cell count, which a recorded run on the final layout
must renew. Timing, DRC, LVS, routing, power,
crossings and every function and logic check passed. Route-13 (e8eb7c6) passes the command's timing,
electrical, LVS and grid checks (partial-13), but flat timing read its `rb3_valid` strip at 152.0 ps against
the 150 ps share. Route-14 (1576875), the layout that the current commit builds, puts each `rbN_valid` reset
gate beside its port: its flow and flat timing pass (own-14: setup +22.1 ps, hold +11.9 ps, strip 144.1 ps),
and the sign-off command has not yet run on it. No run of `make signoff` from a clean clone has been made on
the current commit.

Open items, each with its figure in [signoff/pending](signoff/pending):

- Rows that start with 'tool:', where the sign-off command cannot serve the top:
  - IR: the check loads each slice's whole power on one node at the slice's centre and fails there (2.62%).
    The top's own cells stand in ([runs/ir.rst](runs/ir.rst)).
  - sdc, constrained, exceptions and clocks: the command's constraint audit traces each of the top's 1,326
    data inputs alone with a search that walks every path the timer holds, 6.7 to 11.1 s a port in function
    mode and about 20 hours in all ([runs/constraint_audit.rst](runs/constraint_audit.rst)). Its shift audit
    finishes in 39 minutes. The command's early run on the routed top, the flow's `check_setup` in every
    mode and flat timing stand in.

The head latency limit is met by construction since fca263c: each port has one holding register with an
exact ready flop, and grants are decided a cycle ahead, so no accepted export waits behind two
arbitrations. `make proof-skid` proves every export granted within 5 edges of its acceptance (k-induction),
so an eligible export reaches its render backend port within 11 cycles against the limit of 12.

**RTL freeze: commit 656e87e.** Later RTL changes, each with its reason in its commit: fca263c (the ingress
and crossbar, from the failing latency proof), cb3fa5a (a lane drop of a retired wave slot, from the review of
that change) and cb46446 (an assertion on the notice queue, which no netlist holds).

## Targets and results

Figures name the run in [runs/README.rst](runs/README.rst) and the commit that made them. Timing is at the
slow corner with 5% derates (10% on the memories, which have only a typical view, so every path through a
memory is an estimate) and 30 ps setup uncertainty; hold is at the fast corner with 8 ps. Power and IR rest on
the requirements' per-access estimates for the memories, so they are estimates too.

| target (specification) | slice | top | run, commit |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL on route-12: electrical (one port buffer), levels, record; ir and the constraint audit open on 'tool:' rows. On route-13 the port buffer, levels, timing, electrical, LVS and grid pass | slice signoff-slice-7 (e8eb7c6); top signoff-top-5 (cb3fa5a, route-12), partial-13 and levels-13 (e8eb7c6, route-13) |
| core clock 1.0 GHz, setup at SS | +45.7 ps (sign-off) | +20.6 ps on route-12 (sign-off); +16.1 ps on route-13 (sign-off) | signoff-slice-7; signoff-top-5; partial-13 |
| hold at FF | +17.1 ps (sign-off) | +12.9 ps on route-12 (sign-off); +12.2 ps on route-13 (sign-off) | same |
| modes func, shift, mbist at SS and FF | all six scenes (sign-off) | all nine scenes with TT (sign-off) | same |
| flat timing of both levels | | route-14 passes (setup +22.1 ps, hold +11.9 ps, strip 144.1 of 150 ps, skew 28.9 ps over 35,493 registers); route-13 failed the rb3 strip share (152.0 of 150 ps) | own-14, own-13 (`make flat-timing`) |
| throughput at least 3.9 quads a cycle | | 4.000 (`+test=workload`) | bench of 82ed4bd |
| head latency at most 12 cycles | | proved: every export granted within 5 edges of acceptance, so at most 11 cycles; bench 11 at most over all runs, 9 with two ports parking at the slice | proof-12 (cb46446); signoff-top-5, bench of 82ed4bd |
| SLVT at most 25% of cells | 8.4% | 3.3% | own-13 |
| slice about 1.6:1 at 54% | 1.60:1, 184.9 x 115.6 um, sized at 54%, 55.8% placed | | own-13 |
| channels between slices at most 12 um | | 11.88 um | own-13 |
| signals on M1 to M6 (slice), to M7 (top) | M6 | M7, nothing on M8 and M9 | own-13 |
| scan chains within 10% | 837 to 838 | 837 to 867 over all 42 chains (3.6%); 42 of 42 shift | own-13 (`make check`, `make scan-shift`) |
| static IR, slice 0.6% and top 1.8% at peak (3% at 1.25 x peak, shared) | 0.392% on both workloads, fed at the top's strap landings | top's own cells 1.414% (export) and 1.101% (MBIST), about 1.81% at peak with the slice's; the check fails at the slices' load nodes (tool row) | signoff-slice-7 and the slice MBIST run; ir-export-13, ir-mbist-13 |
| MBIST passes on the final netlist | | clean and faulted runs pass on the routed top with four routed slices | own-13 (`make mbist-netlist`) |
| DRC and LVS | 0 markers beyond the stock rules, LVS clean | 0 markers beyond the stock rules on 316 windows (route-12), LVS clean (route-12, route-13) | signoff-slice-7; signoff-top-5, partial-13 |
| mutants (26 of 30, 14 of 20 in control) | 29 of 30, 18 of 20 | 30 of 30, 17 of 20; the three survivors act only where no legal traffic reaches (runs/top_signoff.rst) | signoff-slice-7; mutants-14 (39d8da8) |
| coverage 90% of lines and branches | 100% / 100% | 98.6% / 95.1% | signoff-slice-7; signoff-top-5 |
| die area (slice 21,300 to 22,100 um2, top at most 155,000) | 21,692 um2 | 150,921 um2 | signoff-slice-7; signoff-top-5 |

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
| `make signoff` | every level from a clean build to GDS, then the sign-off command on each level, the project's own checks and the hand-off views |
| `make own-checks` | four-state simulation, memory test on the netlists, scan shift, flat timing, each with its failing case |
| `make proof-skid` and `-holding`, `-worst`, `-tight` | the ingress and crossbar wait proofs: the head latency limit and 5 edges proved, 4 edges failing with a trace |
| `make ir-maps` | IR map pictures of both rails of both levels on both workloads, from the sign-off runs |
| `make views` | the hand-off views of both levels in `build/views/`: GDS, LEF, Liberty at the slow, typical and fast corners, final netlist, SPEF, the constraints of each mode at the ports, each clock's mean register arrival, and `manifest.txt` with every file's size and SHA-256 |
| `make check-views`, `make check-views-cases` | the top's abstract and slow timing view in a wrapper with registers outside it, timed against the port budgets, with the abstract's pin sides and M9 supply pins; and the spoiled views that it must fail on |
| `make check`, `make check-cases` | the floorplan and scan check on each level, and its cases that must fail |
| `make model` | the two protocol models (needs the Debian package rumur; not in CI) |
| `bash .ci/run` | what CI runs on every landing |

Stages rerun when the content of their inputs changes. Build outputs go to `build/`, which may be a link to
a larger disk. The sign-off configurations in `signoff/` read `build/`, so keep `BUILD` at its default for
anything that the sign-off command reads.

On 15 cores the slice reaches GDS in about 10 minutes and its sign-off run takes about 35, the top reaches
GDS in about 15 minutes and its sign-off run takes about 2.5 hours, of which DRC is about 50 minutes, and the
own checks and views take about 20 minutes more. The top's run needs up to 36 GB of memory. Its constraint
audit in function and MBIST mode does not finish (see the open items above) and holds the run until the
command's own time-out, which these figures leave out (signoff-top-5 stopped those two audits by hand).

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
| `doc/` | specification, interface, design review, integration notes |
