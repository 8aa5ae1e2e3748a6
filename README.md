# Kniphofia-FRE

Kniphofia-FRE is the force reduction engine of a molecular-dynamics node: one
flat ASAP7 hard macro, `fre`, at 1.125 GHz. Two pair-result ports each take a
pair force per cycle; the engine adds it to atom i and its negation to atom j
in four SRAM-backed accumulator banks, and when both ports have finished a
home box it sends the touched atoms of that box, two per 256-bit flit, on the
packet port while the other box goes on accumulating. A register port on its
own 250 MHz clock holds destination IDs, box sizes, tile counts and counters.
The node places four copies of the macro.

![Placed fre, run p5](doc/figures/fre_place.png)

The picture is the placed design of run p5 (QUEUE_DEPTH 16), drawn by
`make figures`: four bank tiles in the centre column, each a mirrored low SRAM
and a high SRAM with the bit-sliced RD, SUM, FWD1 and FWD2 registers in the
channel between them. The design is **not signed off**: it has been synthesized,
placed and proved equal to its RTL, and the clock tree, routing and the full
sign-off run are still open.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV | placed, ideal clocks: -17.5 ps on the 600 ps admission budget, no other path below 0 | p5 |
| Configuration clock | 250 MHz, asynchronous | placed, ideal clocks: +1,428 ps | p5 |
| Scan shift | 100 MHz, 16 chains | chains stitched (15 core, 1 configuration); shift timing not yet run | p5 |
| Hold at SS and FF | met with 8 ps uncertainty | not judged before the clock tree | open |
| Port budgets | 355 ps pair ports, 445 ps packet port, 2.0 ns register port | in the constraints; `signoff --early` passes sdc and constrained | p5 |
| Sustained throughput | at least 1.6 pairs per cycle | 1.809 at QUEUE_DEPTH 16 (workload run) | s3, bench |
| Full-box flush | 128 cycles plus latency | 128 flits on consecutive cycles, first 15 to 16 cycles after the closing pair | bench `fullflush` |
| Commit bound | at most 8 cycles, uncontended | committed at E7; RTL assertions hold in every run | bench |
| Utilization | 56% in a 3:2 rectangle | 54.7% placed, core 112.32 x 168.48 um (1.50) | p5 |
| SLVT share | at most 32% of cells | 8.5% placed | p5 |
| Static IR drop | within 3% per rail, 1.5 mW per SRAM | not yet run | open |
| Sliced registers | at their scripted sites in the routed database | 1,536 of 1,536 at their sites after placement; routed database open | p5 |
| Sign-off | SIGNOFF PASS | not run on this layout | open |

The runs are listed in `runs/runs.rst`, with a record of each one that decided
something. Figures that rest on the SRAM's typical-only timing view are
estimates.

## Using the repository

The test command, which CI runs on every change, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, the layout through detailed placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal
placement or a broken supply net), the equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed design, and the floorplan
and scan check (`scripts/check_floorplan.tcl`) with its bad case, which must
fail. `make synth`, `make place`, `make equiv` and `make picture` run single
steps; each stage reruns only when the content of its inputs changes.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from `signoff run signoff/fre.toml` signs the design off.
The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`; nothing outside `tools/` names
them. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | the two-port model of `fakeregfile_128x64` with the LEF's pins |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for modes `func` and `shift`, and the admission budget read by synthesis and placement |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks and build helpers |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), review table (`design_review.rst`) |
| `runs/` | run table and records |
| `tools/` | everything that names a tool |

## What is open

- The clock tree, routing, fill, GDS and the whole `signoff run` on the
  depth-16 layout.
- The project's own scan-shift simulation, four-state simulation, and the
  routed utilization, aspect, SLVT and slice checks.
- The equivalence proof treats an unknown in the RTL reference as a free
  value (`golden_x: dont_care` in the job), because the reference still
  reports one unknown constant at the top level.
- Two mutants in the sign-off draw are not caught by any port-visible test:
  an inverted SRAM write clock, and an SRAM read enable stuck at 1. A third,
  the configuration side's copy of the core reset status stuck at 1, is
  masked by the push that runs while the core reports that it has no
  configuration.
- The specification's locked size is 100,000 cells, against the 50,000
  placed cells that the requirements estimate; the design is sized to the
  estimate.
