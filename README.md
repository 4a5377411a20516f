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

**Status: not signed off.** The slice passed every check of a whole sign-off run (run signoff-2) except its memory fault run on
the netlists, which the memory models then fixed, and its record of figures; mutants now pass too. The top
([picture](runs/export_unit_layout.png)) is routed with positive setup and hold in the flow; its first whole
sign-off run passed equivalence, the netlist checks, gate simulation, LVS, placement and DRC on their own items
before it was recorded without its timing, power and IR checks ([runs/top_signoff.rst](runs/top_signoff.rst)).
That layout predates the last arbitration change in the crossbar, so the top must be rebuilt before its next
run. Open items, each with its figure and reason, are in
[signoff/pending](signoff/pending). The RTL is not frozen yet.

## Targets and results

Figures name the run in [runs/README.rst](runs/README.rst) and the commit that made them. Timing is at the
slow corner with 5% derates (10% on the memories, which have only a typical view, so every path through a
memory is an estimate) and 30 ps setup uncertainty; hold is at the fast corner with 8 ps.

| target (specification) | slice | top | run, commit |
|---|---|---|---|
| core clock 1.0 GHz, setup at SS | +62.6 ps (sign-off) | +21.7 ps (flow, after routing) | slice signoff-2 a9a457f; top route-2 f904ec1 |
| hold at FF | +10.5 ps (sign-off) | +12.8 ps (flow) | same |
| modes func, shift, mbist timed | all three, both corners | all three in the flow | same |
| throughput at least 3.9 quads a cycle | | 4.000 (`+test=workload`) | bench, eb45b6d |
| head latency at most 12 cycles | | 11, longest over all runs; not proven for an export in a skid register | bench, eb45b6d |
| SLVT at most 25% of cells | 4.7% | 11.4% | floorplan check, f904ec1 |
| slice about 1.6:1 at 54% | 1.60:1, 184.8 x 115.6 um, sized at 54%, 55.7% once placed | | floorplan check, f904ec1 |
| channels between slices at most 12 um | | 11.93 um | floorplan check, f904ec1 |
| signals on M1 to M6 (slice), to M7 (top) | M6 | M7, nothing on M8 and M9 | floorplan check, f904ec1 |
| scan chains within 10% | 837 to 838 | 837 to 858 over all 42 chains (2.5%) | floorplan check, f904ec1 |
| static IR at most 0.6% (slice) and 1.8% (top) of the 3% at 1.25 x peak | 0.33% at the workload's power, fed over all M6 pins, not scaled by 1.25 (estimate) | not yet measured at the bumps | slice signoff-2 |
| MBIST passes on the final netlist | | clean and faulted runs pass on the routed top with four routed slices | `make mbist-netlist`, f904ec1 layout |
| DRC and LVS | 0 markers beyond the stock rules, LVS clean | 0 markers beyond the stock rules on 316 windows, LVS clean | slice signoff-2 a9a457f; signoff-top-1 f904ec1 |
| router violations | 0 | 0 | route-2 f904ec1 |
| mutants (26 of 30, 14 of 20 in control) | pass | pass | CI's function runs, eb45b6d |
| coverage 90% of lines and branches | 100% / 100% | 98.5% / 94.9%; coverage passes in the top's whole run | bench at 24fa5d7; top whole run at f904ec1 |
| cells (planned) | 32,710 synthesized (33,000) | about 36,000 of its own (36,000) | sizing.rst |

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
