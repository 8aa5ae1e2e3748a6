# Kniphofia-FRE

Kniphofia-FRE is the force reduction engine of a molecular-dynamics node: one
flat ASAP7 hard macro, `fre`, at 1.125 GHz. Two pair-result ports each take a
pair force per cycle; the engine adds it to atom i and its negation to atom j
in four SRAM-backed accumulator banks, and when both ports have finished a
home box it sends the touched atoms of that box, two per 256-bit flit, on the
packet port while the other box goes on accumulating. A register port on its
own 250 MHz clock holds destination IDs, box sizes, tile counts and counters.
The node places four copies of the macro. Release 1.4 adds a faster bin,
the speed grade `fre_1g25`, with the core clock at 1.25 GHz and the same
pins.

![Routed fre, release 1.3, run r8](doc/figures/fre_eco1_final.png)

The picture is the routed design of release 1.3 (run r8) with its signal
and clock wires (supply nets and cells hidden), drawn by `make ECO=eco1
figures`; ECO 1's 79 cells sit in the south band with the register port's
logic, but for a chain of four inverters that runs north to the core reset
synchronizer, and the rest is release 1.2's layout. The four bank tiles
stand in a column east of centre and near the north edge, each a mirrored
low SRAM and a high SRAM with the bit-sliced RD, SUM, FWD1 and FWD2
registers in the channel between them; the pair-result pins are on the west
edge, the packet pins on the east edge.

**Release 1.4: speed grade 1g25.** Release 1.4 adds `fre_1g25`, release 1.3's
function with the core clock at 1.25 GHz (0.8 ns), pin for pin with release
1.3, as a new layout of the same RTL (`doc/grade_1g25.rst`,
`runs/r12_grade_1g25.rst`). The abstract is byte for byte release 1.3's, and
so are the M8 and M9 supply straps. Synthesis maps to LVT and SLVT, the clock
gates and the tree are LVT, a buffer at each clock root holds the insertion
delay near release 1.3's, and a leakage recovery stage takes 78% of the cells
back to RVT on the routed design. Run r12's layout ended in `SIGNOFF PASS
fre_1g25: 29 passed` with setup +15.2 ps at SS and hold +3.7 ps at FF, and
the project's own checks passed. Release 1.3 stays as released: `make
final` and `make ECO=eco1 final` still rebuild releases 1.2 and 1.3 byte for
byte, and `make signoff` signs off all three configurations. Release 1.4 is
commit 5c0d4c2. Its release run, `make signoff` in a fresh clone with an
empty build folder and the locked limits beside it, ended in `SIGNOFF PASS`
for `fre`, `fre_eco1` and `fre_1g25` (30 passed each, with lock, frozen,
goals and record compared; not applicable: antenna, rebuilt, levels,
faults) in 104 minutes, and `signoff run --release` then passed (`SIGNOFF PASS fre_1g25: 30 passed`, 28 minutes) on
`fre_1g25`.

**Signed off, release 1.3.** Release 1.3 is release 1.2 with ECO 1, two
changes at the register port built into release 1.2's routed layout:
CTRL.enable now resets to 0, so both pair ports stay closed after a
configuration reset until the host writes CTRL.enable = 1, and STATUS bit 2
shows the enable that the core applies to `prN_ready`. No cell of release
1.2 moved, the pins, outline, clock trees' buffers and root wires are
unchanged, and the abstract is byte for byte release 1.2's; 79 cells were
added, 8 removed and 155 nets routed again (`doc/eco1.rst`,
`runs/r8_eco1.rst`). The committed sources of release 1.2 stay as they are,
and the change is a set of patches in `eco/` that the build applies to a
copy, with its own sign-off configuration, `signoff/fre_eco1.toml`.
Release 1.3 is commit 87aa74e. Run r8's release run, `make signoff` in a
fresh clone of it with an empty build folder and the locked limits beside
it, built and signed off release 1.2 and then ECO 1, and ended in `SIGNOFF
PASS fre: 30 passed` and `SIGNOFF PASS fre_eco1: 30 passed` (not
applicable: antenna, rebuilt, levels, faults), with lock, frozen, goals and
record compared for both; `signoff run --release` then passed on both.

**Release 1.2** closes the same design on extracted
parasitics. The layout flow has an ECO stage between detailed routing and
the finish, which repairs hold, setup, slew and capacitance on the extracted
design and routes the change incrementally, so the repairs before routing no
longer keep a margin for the step to extraction. The hold buffers fell from
1,865 to 482 and the standard cells from 8,347.0 to 8,262.6 um2, on release
1.1's outline (`runs/r7_eco_stage.rst`). The RTL was frozen at commit
641563d and changed once after that, when the common closing order of the
two ports was dropped (design review R15); release 1.2 leaves it unchanged.
Release 1.2 is commit bd98e17. Run r7's release run, `make signoff` in a
fresh clone of that commit with an empty build folder and the locked limits
beside it, rebuilt the design from synthesis to GDS and ended in `SIGNOFF
PASS fre: 30 passed; not applicable: antenna, rebuilt, levels, faults`, with
lock, frozen and record compared. `signoff run --release` then passed on the
same build with nothing open. The project's own checks, the slack
comparison, the trial placement of the abstract and the layout measurements
passed (excerpts in `runs/r7_eco_stage.rst`). What each release holds is in
`doc/release_notes.rst`, and the hand-off views are described in
`doc/integration.rst`.

Release 1.1 is commit 25cd53e and release 1.0 is commit f6057eb. A clone of
any release still rebuilds it: its final DEF from `make final` (`make
ECO=eco1 final` for release 1.3) is byte for byte that of its release run
(releases 1.3, 1.2, 1.1 and 1.0 checked again in run r12, in fresh clones
of 87aa74e, 25cd53e and f6057eb). The
repository holds no tags, so releases are named by their commits.

## Targets and results

The grade's figures are from run r12 and release 1.3's from run r8 (release
1.2's are in run r7's record). The grade's targets are release 1.3's with
the core clock at 1.25 GHz, and the port delays outside the block stay in
absolute time. SRAM figures rest on the register file's typical-only view
and are estimates.

| Target | Specification | Grade 1g25, release 1.4 (r12) | Release 1.3 (r8) |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV (grade: 1.25 GHz) | setup +15.2 ps at SS, +112.4 at TT, +159.3 at FF, at 0.8 ns | +20.0, +139.3, +205.4 ps at 0.889 ns |
| Configuration clock | 250 MHz, asynchronous | met (the setup slack above is the worst of both clocks) | met |
| Scan shift | 100 MHz, 16 chains | shift setup +7,420 ps at SS; all 16 chains shift in simulation (chain 2 771 flops, chain 15 301) | +7,382 ps; all chains shift |
| Hold at SS and FF | 8 ps uncertainty | +3.7 ps at FF, +9.7 ps at SS | +3.4 ps at FF, +15.0 ps at SS |
| Port budgets | 355 ps pair ports, 445 ps packet port, 2.0 ns register port (outside the block, in absolute time) | sdc, constrained and clocks checks pass; port skew 12.5 ps | pass; port skew 11.1 ps |
| Register port | CTRL.enable resets to 0; STATUS bit 2 shows the applied enable (ECO 1) | the patched bench's directed runs pass at 0.8 ns | directed checks pass |
| Sustained throughput | at least 1.6 pairs per cycle | 1.809 (workload run at 0.8 ns) | 1.809 |
| Full-box flush | 128 cycles plus latency | bench `fullflush` passes at 0.8 ns | 128 flits on consecutive cycles, the first 15 to 16 cycles after the closing pair |
| Commit bound | at most 8 cycles, uncontended | the RTL assertions hold in every run | committed at E7 |
| Utilization | 56% in a rectangle of about 3:2 | 55.7% routed; release 1.3's die 117.504 x 172.8 um (20,304.7 um2) | 55.8% |
| SLVT share | at most 32% of cells | 0.6% of the final netlist (78.4% RVT, 21.0% LVT) | 3.3% (91.0% RVT, 5.7% LVT) |
| Static IR drop | within 3% per rail, 1.5 mW per SRAM | 1.52% (10.6 mV) on the workload, 91.3 mW | 1.40% (9.8 mV), 83.4 mW |
| Sliced registers | at their scripted sites in the routed database | 1,536 of 1,536 | 1,536 of 1,536 |
| DRC, LVS, routing | clean | no DRC marker beyond a stock block's, LVS passes, 0 router violations | same |
| Equivalence, crossings | proved; every crossing listed | final netlist equal to the synthesized one and to the patched RTL; 261 crossings pass | same |
| Frozen layout | the grade keeps release 1.3's pins, pin order and outline | `frozen` passes; M8 and M9 supply wires equal release 1.3's (own check) | ECO 1 on release 1.2: 79 cells added, 8 removed, 155 nets routed again |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% and 100%; 28 of 30 and 20 of 20 | same |
| Cells | at most 100,000; about 50,000 placed estimated | 41,820 synthesized, 47,183 placed, 8,260.4 um2 | 41,637 and 46,032, 8,268.8 um2 |
| Hand-off | views that a top can place four times | LEF byte for byte release 1.3's; trial placement of four copies routes all 2,216 pins with no violation; stand-alone constraints match the block's port slacks within 1 ps | LEF byte for byte release 1.2's; trial and constraints check passed |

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
It then applies ECO 1's patches to a copy of the sources and runs
`fre_eco1`'s lock, design, bench, coverage and mutant checks on it.
`make final` takes the design to GDS, `make handoff` writes the hand-off
views and checks the stand-alone constraints, and `make signoff` runs the
whole sign-off, the project's own checks on the final netlist, the trial
placement of the abstract (`make trial`) and the layout measurements (`make
measure`); `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`, the figures that sign-off's record check compares within
2%. `make synth`, `make place`, `make equiv` and `make picture` run single
steps. Each stage reruns only when the content of its inputs changes.

Release 1.3 is ECO 1 on release 1.2. `make ECO=eco1 TARGET` builds it in
`build/fre_eco1/`: the patched copy of the sources, its synthesis, the
functional patch of release 1.2's final database (`make ECO=eco1 patch`),
and then the timing ECO stage, finish, hand-off, trial, measurements and own
checks as for the release. `make signoff` signs off release 1.2 (`fre`) and
then ECO 1 (`fre_eco1`), each with its own checks, and fails if either
fails.

The speed grade is built by `make GRADE=1g25 TARGET` in `build/fre_1g25/`,
from the sources with ECO 1's patches, synthesis at 0.8 ns, and the same
stages with the grade's settings (`flow/grade_1g25.tcl`, `grade/1g25.mk`) and
one more stage, `make GRADE=1g25 leakage`, between the ECO stage and the
finish. Its floorplan needs release 1.3's final DEF for the pins, which make
builds first. `make signoff` signs off `fre`, `fre_eco1` and then
`fre_1g25`, each with its own checks, and fails if any fails; CI runs the
grade's lock and design checks.

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS from `signoff run signoff/fre.toml` (release 1.2),
`signoff run signoff/fre_eco1.toml` (release 1.3, after `make ECO=eco1
final handoff`) and `signoff run signoff/fre_1g25.toml` (the grade, after
`make GRADE=1g25 final handoff`) signs the design off.
The synthesis, layout, simulation and equivalence tools, their versions and
which step each runs are in `tools/README.rst`; nothing outside `tools/` names
them. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.2) |
| `eco/` | ECO 1's patches of the RTL, specification and testbench, and its make include |
| `grade/` | the make include of the 1.25 GHz speed grade |
| `models/` | the two-port model of `fakeregfile_128x64` with the LEF's pins |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for modes `func` and `shift`, and the admission budget read by synthesis and placement |
| `flow/` | layout stages and their settings |
| `scripts/` | the project's own checks and build scripts |
| `signoff/` | sign-off configurations of release 1.2, ECO 1 and the speed grade, and the specification's locked limits |
| `doc/` | specification (`interface.rst`, release 1.2; ECO 1 patches it), plan (`plan.rst`), ECO 1's plan (`eco1.rst`), the grade's plan (`grade_1g25.rst`), review table (`design_review.rst`), integration notes (`integration.rst`), release notes (`release_notes.rst`) |
| `runs/` | run table and records |
| `tools/` | everything that names a tool |

## What is open

- The speed grade's mean clock insertion delay is 265.0 ps at SS and
  157.5 ps at FF for `clk` (release 1.3: 281.3 and 151.3 ps). The buffer at
  the clock root cannot match both corners with an LVT tree, so a node that
  keeps its tree gives the grade's inputs 16.3 ps less setup at SS and 6.2 ps
  less hold at FF than release 1.3's (integration notes).
- The grade's port skew is 12.5 ps at SS (release 1.3: 11.1 ps, limit
  30 ps), at a register on an output path (`u_input1.entry_valid[0]`). The
  input-port registers' spread fell from 17.9 to 10.5 ps at SS.
- The grade has 704 hold buffers against release 1.3's 482, 256 of them on
  scan paths (77), since its flops and tree are faster at FF.
- The grade's standard cells leak 0.2775 mW at SS against release 1.3's
  0.2365 mW (0.0290 against 0.0295 mW at TT). Its block drop, 10.6 mV,
  leaves the node's grid 8.3 mV of the 3% at 0.63 V, against 9.1 mV.
- The grade's leakage recovery reads the constraints after the parasitics,
  as sign-off does, and the ECO stage before them; the port budgets'
  reference register then differs, and ten input-port registers read 3.5 to
  4.3 ps of hold at FF in the recovery stage, under the ECO stage's 4.5 ps
  margin. The stage leaves them as they are; sign-off reads +3.7 ps.
- The grade's bench is release 1.3's patched bench, run with the core clock
  at 0.8 ns as its design.json states; its `short_reset` run passes at that
  period too.

- ECO 1 leaves three weaknesses of the register port's handshake, which the
  specification now states (design review R28 to R30). A read of STATUS bit
  2 = 0 proves the ports closed only 36 `cfg_clk` cycles or more after the
  write of 0 and with the core out of reset, since a push that started in a
  core reset carries the enable of that moment. After a configuration reset
  alone during traffic, a pair already taken can open a box that samples
  the reset values (DEST_ID 0) and later flushes to node 0, unless the host
  cleared CTRL.enable before the reset or resets the core before enabling
  again. Pairs in the ports' buffers can open a box after bit 2 reads 0, and
  no STATUS bit shows them. Fixing them would change the handshake or the
  admission, beyond the request.
- ECO 1's search for changed registers compares 4,741 registers exactly and
  the other 7,096, whose next state depends on more than 16 inputs, by
  32,768 random values; the change of `csr_rdata_reg[2]` showed in 9 of
  them. Sign-off's `equiv` and `rtl` checks prove the patched layout, so a
  missed register would fail there, not pass. The copied cones repeat some
  logic that the layout already has (R35).
- The patched testbench derives the specification's internal reference
  points (the edge at which the core takes its reset values, the end of its
  reset) from the reset synchronizer's stated two or three edges, since
  neither can be seen at the pins, and it arranges the configuration-reset
  run so that no box opens in the window that R29 describes.
- The testbench's `cfg_reset` run, as locked, holds `cfg_rst_n` low for
  three `cfg_clk` cycles in its second reset, one under the specification's
  minimum of four. The run passes, but it does not keep to the minimum.
  ECO 1's bench leaves writes of CTRL made during a core reset untested,
  since the specification bounds none.
- Four leaf clock nets were routed again in ECO 1, two with new flops and
  two that gave way, and the mean `cfg_clk` insertion delay moved by 0.8 ps
  at SS. The clock nets above the leaves kept their wires.
- Two of the 30 mutants in ECO 1's draw survive, both clocked on the falling
  edge (below). The configuration side's copy of the core reset status stuck
  at 1, the third survivor of release 1.2's draw, is not in ECO 1's draw and
  still passes every run when planted by hand.
- Three of the 30 mutants in the release's draw survive (runs r3, r5, r6, r7 and r8), and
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
  216 in run r7.
- The hold-buffer classes and cell groups of `make measure` rest on the
  repairs' instance names.
- The ECO stage has not yet met a router stop on a pin without access, so
  its recovery from that (removing the named nets' wires and routing again)
  has not run. Its hold margin rests on the difference between its own
  extraction and sign-off's on two layouts (r6 and r7), which `make signoff`
  checks again on every layout. It counts no hold miss of mode `shift`,
  whose worst paths mode `func` times too.
- The 31 ungated registers behind the core clock's input ports arrive 4 to
  15 ps after the mean at SS, so the spread of the port registers' clock
  rose from 14.1 to 17.9 ps at SS (it fell from 10.6 to 9.8 ps at FF), and
  sign-off's port skew rose from 9.6 to 11.1 ps. The ECO stage's hold buffer
  on `pkt_ready` took 10 ps of setup from the packet port's clock-gate
  enables, now the worst setup paths (+19.2 ps).
- The routed design fills 55.8% of the core in release 1.3 (55.7% in 1.2),
  under the 56% target, on release 1.1's outline. The outline that the sizing rule gives (116.64 x
  172.8 um) was laid out and came out worse in cells, setup and port clock
  spread (plan, Floorplan), so it was not taken.
