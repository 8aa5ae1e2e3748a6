# Kniphofia-FRE

Kniphofia-FRE is the force reduction engine of a molecular-dynamics node: one
flat ASAP7 hard macro, `fre`, at 1.125 GHz. Two pair-result ports each take a
pair force per cycle; the engine adds it to atom i and its negation to atom j
in four SRAM-backed accumulator banks, and when both ports have finished a
home box it sends the touched atoms of that box, two per 256-bit flit, on the
packet port while the other box goes on accumulating. A register port on its
own 250 MHz clock holds destination IDs, box sizes, tile counts and counters.
The node places four copies of the macro.

![Routed fre, run r6](doc/figures/fre_final.png)

The picture is the routed design of run r6 with its signal and clock wires
(supply nets and cells hidden), drawn by `make figures`: the four bank tiles
stand in a column east of centre and near the north edge, each a mirrored
low SRAM and a high SRAM with the bit-sliced RD, SUM, FWD1 and FWD2
registers in the channel between them; the pair-result pins are on the west
edge, the packet pins on the east edge.

**Signed off, release 1.1.** Release 1.1 recovers area on a smaller outline
with the same function: the die is 117.504 x 172.8 um (20,304.7 um2), 4.5%
less than release 1.0, with 560 um2 less of standard cells, mostly hold and
repair buffers (`runs/r6_area_recovery.rst`). The RTL was frozen at commit
641563d and changed once after that, when the common closing order of the
two ports was dropped (design review R15); release 1.1 leaves it unchanged.
Release 1.1 is commit 25cd53e. Run r6's release run, `make signoff` in a
fresh clone of that commit with an empty build folder and the locked limits
beside it, rebuilt the design from synthesis to GDS and ended in `SIGNOFF
PASS fre: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`, with lock and record compared. `signoff run --release` then
passed on the same build, and the project's own checks, the trial placement
of the abstract and the layout measurements passed (excerpts in
`runs/r6_area_recovery.rst`). What each release holds is in
`doc/release_notes.rst`, and the hand-off views are described in
`doc/integration.rst`.

Release 1.0 is commit f6057eb, and a clone of that commit still rebuilds
it: its final DEF from `make final` is byte for byte run r5's (checked in
run r6). The repository holds no tags, so releases are named by
their commits.

## Targets and results

Figures are from run r6 unless the run column says otherwise. SRAM figures
rest on the register file's typical-only view and are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV | setup +29.5 ps at SS, +143.0 at TT, +207.7 at FF | r6 |
| Configuration clock | 250 MHz, asynchronous | met (the setup slack above is the worst of both clocks) | r6 |
| Scan shift | 100 MHz, 16 chains | shift setup +7,404 ps at SS; all 16 chains shift in simulation | r6 |
| Hold at SS and FF | 8 ps uncertainty | +9.2 ps at FF, +26.1 ps at SS | r6 |
| Port budgets | 355 ps pair ports, 445 ps packet port, 2.0 ns register port | sdc, constrained and clocks checks pass; port skew 9.6 ps | r6 |
| Sustained throughput | at least 1.6 pairs per cycle | 1.809 at QUEUE_DEPTH 16 (workload run) | r6, s3 |
| Full-box flush | 128 cycles plus latency | 128 flits on consecutive cycles, the first 15 to 16 cycles after the closing pair | bench `fullflush` |
| Commit bound | at most 8 cycles, uncontended | committed at E7; the RTL assertions hold in every run | bench |
| Utilization | 56% in a rectangle of about 3:2 | 56.2% routed; die 117.504 x 172.8 um (20,304.7 um2), core 113.184 x 168.48 um (1.49 to 1) | r6 |
| SLVT share | at most 32% of cells | 2.5% of the final netlist | r6 |
| Static IR drop | within 3% per rail, 1.5 mW per SRAM | 1.40% (9.8 mV) on the workload, 83.8 mW | r6 |
| Sliced registers | at their scripted sites in the routed database | 1,536 of 1,536 | r6, floorplan check |
| DRC, LVS, routing | clean | no DRC marker beyond a stock block's, LVS passes, 0 router violations | r6 |
| Equivalence, crossings | proved; every crossing listed | final netlist equal to the synthesized one and to the RTL; 260 crossings in 3 schemes | r6 |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 90% and 100% | r6 |
| Cells | at most 100,000; about 50,000 placed estimated | 41,474 synthesized, 47,682 placed at the routed database, at `QUEUE_DEPTH` 16, the top of the accepted range | r6 |
| Hand-off | views that a top can place four times | trial placement of two R0 and two MY copies routes all 2,216 pins with no violation; stand-alone constraints match the block's port slacks within 1 ps | r6 |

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
`make final` takes the design to GDS, `make handoff` writes the hand-off
views and checks the stand-alone constraints, and `make signoff` runs the
whole sign-off, the project's own checks on the final netlist, the trial
placement of the abstract (`make trial`) and the layout measurements (`make
measure`); `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`, the figures that sign-off's record check compares within
2%. `make synth`, `make place`, `make equiv` and `make picture` run single
steps. Each stage reruns only when the content of its inputs changes.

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
| `doc/` | specification (`interface.rst`), plan (`plan.rst`), review table (`design_review.rst`), integration notes (`integration.rst`), release notes (`release_notes.rst`) |
| `runs/` | run table and records |
| `tools/` | everything that names a tool |

## What is open

- Three of the 30 mutants in sign-off's draw survive (runs r3, r5 and r6), and
  none has a test that catches it. Two are clocked on the falling edge: bank
  2's queue entry 8, which is never read within half a cycle of its load,
  and bank 2's low SRAM write, whose word is never read in the same cycle
  (`runs/r3_order_change.rst`). The third is the configuration side's copy
  of the core reset status stuck at 1. The specification now bounds when the
  pair ports reopen after a core reset (design review R16), and the bench
  checks that bound, but the ports reopen at the same time with this mutant,
  because the push on STATUS bit 0 always comes first. Only a register write
  made a few `cfg_clk` cycles after a core reset reaches the core sooner
  with it, and the specification sets no lower bound there.
- The `short_reset` run sweeps the reset's phase against `cfg_clk` in steps
  of the core period, so it needs a core period that does not divide 4 ns. At
  1.0 and 2.0 ns its own phase check fails. It passes at the specified
  0.88889 ns.
- The hand-off timing models use one extraction for both corners, since the
  platform's extraction rules hold a single RC model, and the register
  file's view is typical only.
- The trial placement places, powers and routes the abstract in R0 and MY,
  but no top has been timed with the hand-off views, and the trial's own M8
  and M9 grid was checked for connection and by the router, not by a rule
  deck.
- Sign-off's DRC deck runs on its own sample of windows, 44 of the die's
  216 in run r6.
- The hold-buffer classes and cell groups of `make measure` rest on the
  repairs' instance names.
- Hold is repaired before detailed routing, with a 9 ps margin for the step
  to extracted parasitics; there is no hold repair on the routed design. 603
  of the 700 hold buffers on scan paths stand only for that margin, and the
  buffers on input-port paths rose from 455 to 801 in release 1.1, only
  partly traced to the clock arrival at the skid-buffer registers
  (`runs/r6_area_recovery.rst`).
