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
channel between them.

The RTL is frozen at commit 641563d, with a die of 120.096 x 177.12 um. Run r1
took that RTL to GDS and through the whole sign-off command: every check
passed once four configuration entries (allowed constant outputs and unread
inputs, the crossings, the inserted scan) were added and those checks were run
again on the same layout. A single whole run with SIGNOFF PASS is still to
come, so the design is **not signed off** yet.

## Targets and results

Figures are from run r1 (sign-off of the layout of commit 4d8c58c, whose RTL
is the frozen one) unless the run column says otherwise. SRAM figures rest on
the register file's typical-only view and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +22.5 ps at SS, +146.5 at TT, +207.2 at FF | r1 |
| Configuration clock | 250 MHz, asynchronous | met in the same run (setup slack above is the worst of both clocks) | r1 |
| Scan shift | 100 MHz, 16 chains | shift setup +7,370 ps at SS; all 16 chains shift in simulation | r1, `make own` |
| Hold at SS and FF | 8 ps uncertainty | +11.9 ps at FF, +27.6 ps at SS | r1 |
| Port budgets | 355 ps pair ports, 445 ps packet port, 2.0 ns register port | sdc, constrained and clocks checks pass; port skew 12.9 ps | r1 |
| Sustained throughput | at least 1.6 pairs per cycle | 1.809 at QUEUE_DEPTH 16 (workload run) | r1, s3 |
| Full-box flush | 128 cycles plus latency | 128 flits on consecutive cycles, the first 15 to 16 cycles after the closing pair | bench `fullflush` |
| Commit bound | at most 8 cycles, uncontended | committed at E7; the RTL assertions hold in every run | bench |
| Utilization | 56% in a rectangle of about 3:2 | 56.3% routed, core 115.776 x 172.8 um (1.49 to 1) | r1 |
| SLVT share | at most 32% of cells | 1.6% of the final netlist | r1 |
| Static IR drop | within 3% per rail, 1.5 mW per SRAM | 2.57% (18.0 mV) on the workload, 85.2 mW | r1 |
| Sliced registers | at their scripted sites in the routed database | 1,536 of 1,536 | r1, floorplan check |
| DRC, LVS, routing | clean | 0 DRC markers beyond a stock block's, LVS passes, 0 router violations | r1 |
| Sign-off | SIGNOFF PASS in one whole run | not yet: r1 passed 24 checks and its 4 configuration misses passed on rerun | r1 |

The runs are listed in `runs/runs.rst`, with a record of each one that decided
something; `runs/signoff.csv` holds r1's main figures for sign-off's record
check.

## Using the repository

The test command, which CI runs on every change, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis, the layout through detailed placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal
placement or a broken supply net), the equivalence proof of the placed netlist
against the RTL, `signoff run --early` on the placed design, and the floorplan
and scan check (`scripts/check_floorplan.tcl`) with its bad case, which must
fail, and the scan shift and four-state reset checks on the placed netlist.
`make final` takes the design to GDS and `make signoff` runs the whole
sign-off and the project's own checks on the final netlist; `make synth`,
`make place`, `make equiv` and `make picture` run single steps. Each stage
reruns only when the content of its inputs changes.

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

- One whole `make signoff` run from a clean checkout that ends in SIGNOFF
  PASS, with the project's own checks on the final netlist.
- Timing views (Liberty at SS and FF), the block's LEF and SPEF as hand-off
  views for the node's top level.
- Two mutants in the sign-off draw are not caught by any port-visible test:
  an inverted SRAM write clock, and an SRAM read enable stuck at 1. A third,
  the configuration side's copy of the core reset status stuck at 1, is
  masked by the push that runs while the core reports that it has no
  configuration. Bank-queue fill levels above 8 are reached only by the
  workload.
- The specification's locked size is 100,000 cells, against the 50,000
  placed cells that the requirements estimate; the design is sized to the
  estimate (55,434 placed cells, run r1).
