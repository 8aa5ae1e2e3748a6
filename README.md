# Kniphofia-FRE

Kniphofia-FRE is the force reduction engine of a molecular-dynamics node: one
flat ASAP7 hard macro, `fre`, at 1.125 GHz. Two pair-result ports each take a
pair force per cycle; the engine adds it to atom i and its negation to atom j
in four SRAM-backed accumulator banks, and when both ports have finished a
home box it sends the touched atoms of that box, two per 256-bit flit, on the
packet port while the other box goes on accumulating. A register port on its
own 250 MHz clock holds destination IDs, box sizes, tile counts and counters.
The node places four copies of the macro.

![Routed fre, run r3](doc/figures/fre_final.png)

The picture is the routed design of run r3 with its signal and clock wires
(supply nets and cells hidden), drawn by `make figures`: the four bank tiles
stand in the centre column, each a mirrored low SRAM and a high SRAM with the
bit-sliced RD, SUM, FWD1 and FWD2 registers in the channel between them; the
pair-result pins are on the west edge, the packet pins on the east edge.

**Signed off.** The RTL was frozen at commit 641563d and changed once after
that, when the common closing order of the two ports was dropped (design
review R15). Run r3, `make signoff` from a clean checkout of commit 473806c,
rebuilt the design from synthesis to GDS and ended in `SIGNOFF PASS fre: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`. The
clone had no copy of the locked limits beside it, and the lock check passed
in the same clone once they were. The project's own checks passed on the
final netlist and database (excerpts in `runs/r3_order_change.rst`).

## Targets and results

Figures are from run r3 unless the run column says otherwise. SRAM figures
rest on the register file's typical-only view and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +40.5 ps at SS, +159.3 at TT, +220.2 at FF | r3 |
| Configuration clock | 250 MHz, asynchronous | met (the setup slack above is the worst of both clocks) | r3 |
| Scan shift | 100 MHz, 16 chains | shift setup +7,338 ps at SS; all 16 chains shift in simulation | r3 |
| Hold at SS and FF | 8 ps uncertainty | +12.0 ps at FF, +20.1 ps at SS | r3 |
| Port budgets | 355 ps pair ports, 445 ps packet port, 2.0 ns register port | sdc, constrained and clocks checks pass; port skew 11.9 ps | r3 |
| Sustained throughput | at least 1.6 pairs per cycle | 1.809 at QUEUE_DEPTH 16 (workload run) | r3, s3 |
| Full-box flush | 128 cycles plus latency | 128 flits on consecutive cycles, the first 15 to 16 cycles after the closing pair | bench `fullflush` |
| Commit bound | at most 8 cycles, uncontended | committed at E7; the RTL assertions hold in every run | bench |
| Utilization | 56% in a rectangle of about 3:2 | 56.4% routed; die 120.096 x 177.12 um, core 115.776 x 172.8 um (1.49 to 1) | r3 |
| SLVT share | at most 32% of cells | 2.2% of the final netlist | r3 |
| Static IR drop | within 3% per rail, 1.5 mW per SRAM | 1.84% (12.9 mV) on the workload, 85.0 mW, after the M8 and M9 pitch was halved | r4 |
| Sliced registers | at their scripted sites in the routed database | 1,536 of 1,536 | r3, floorplan check |
| DRC, LVS, routing | clean | no DRC marker beyond a stock block's, LVS passes, 0 router violations | r3 |
| Equivalence, crossings | proved; every crossing listed | final netlist equal to the synthesized one and to the RTL; 260 crossings in 3 schemes | r3 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 90% and 100% | r3 |
| Cells | at most 100,000; about 50,000 placed estimated | 41,474 synthesized, 55,128 placed at the routed database, at `QUEUE_DEPTH` 16, the top of the accepted range | r3 |

The runs are listed in `runs/runs.rst`, with a record of each one that decided
something; `runs/signoff.csv` holds the main figures for sign-off's record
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
| `scripts/` | the project's own checks and build scripts |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), review table (`design_review.rst`) |
| `runs/` | run table and records |
| `tools/` | everything that names a tool |

## What is open

- Three of the 30 mutants in sign-off's draw survive (run r3): bank 2's
  queue entry 8 and bank 2's low SRAM write clocked on the falling edge, and
  the configuration side's copy of the core reset status stuck at 1. We found
  no sequence at the ports that tells them from the design in mode `func`.
  The reasons are in `runs/r3_order_change.rst`, and none of the three has a
  test that catches it.
- The `short_reset` run sweeps the reset's phase against `cfg_clk` in steps
  of the core period, so it needs a core period that does not divide 4 ns. At
  1.0 and 2.0 ns its own phase check fails. It passes at the specified
  0.88889 ns.
- The hand-off timing models use one extraction for both corners, since the
  platform's extraction rules hold a single RC model.
- The trial placement (`make trial`) places and routes the abstract in R0
  and MY at a top, but no top has been timed with the hand-off views.
