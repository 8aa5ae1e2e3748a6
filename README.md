# Kniphofia-FRE

Kniphofia-FRE is the force reduction engine of a molecular-dynamics node: one flat ASAP7 hard macro,
`fre`, at 1.125 GHz. Two pair-result ports each take a pair force per cycle; the engine adds it to
atom i and its negation to atom j in four SRAM-backed accumulator banks, and when both ports have
finished a home box it sends the touched atoms of that box, two per 256-bit flit, on the packet port
while the other box goes on accumulating. A register port on its own 250 MHz clock holds destination
IDs, box sizes, tile counts and counters. The node places four copies of the macro.

Two parts are in use, both release 1.8 and pin for pin alike: `fre_eco4` at 1.125 GHz and the speed
grade `fre_1g25` at 1.25 GHz. Release 1.8 widens admission's rule so that a pair port whose pair
waits for room is not kept waiting through a flush while the other port streams (the plan of ECO
4), on top of release 1.7's three mends at the ports (the plan of ECO 3). Both parts are laid out
anew from synthesis with release 1.3's pins, outline and top supply wires. `fre_eco4` carries the
function of release 1.6, with STATUS bit 2 (ECO 1) and bit 3 (ECO 2); the grade has bit 2 only.

![Routed fre_eco4, release 1.8, run r17](doc/figures/fre_eco4_final.png)

Release 1.8's routed layout at 1.125 GHz, signal and clock wires shown (run r17), drawn by `make
ECO=eco4 figures`.

## Targets and results

Each column is one part in use and names the run that measured it, and `runs/runs.rst` lists every
run with a record of each one that decided something. The
grade's targets are release 1.3's with the core clock at 1.25 GHz, and the port delays outside the
block stay in absolute time. SRAM figures rest on the register file's typical-only view and are
estimates.

| Target | Specification | Release 1.8, `fre_eco4` (r17) | Grade 1g25, release 1.8 (r17) |
|---|---|---|---|
| Core clock | 1.125 GHz at SS, 0.63 V, 100 C, 5% OCV (grade: 1.25 GHz) | setup +38.8 ps at SS | setup +17.1 ps at SS |
| Configuration clock | 250 MHz, asynchronous | met | met |
| Hold at SS and FF | 8 ps uncertainty | +3.2 ps at FF, +17.9 ps at SS | +3.7 ps at FF, +11.3 ps at SS |
| Scan shift | 100 MHz, 16 chains | setup +7,415 ps at SS, all chains shift | setup +7,380 ps at SS, all chains shift |
| Port budgets | 355 ps pair ports, 445 ps packet port, 2.0 ns register port | pass, port skew 23.8 ps | pass, port skew 13.9 ps |
| Register port | CTRL.enable resets to 0, STATUS bit 2 shows the applied enable, bit 3 the held pairs; a withdrawn access gets no acknowledge | directed checks pass, with bit 3's sequence, the withdrawn read and the counter read across a core reset | the same checks at 0.8 ns; no bit 3 |
| Sustained throughput | at least 1.6 pairs per cycle, neither port waiting while the other streams | 1.804; longest wait 2 cycles at one bank, 3 during a flush | 1.804 at 0.8 ns; longest wait 2 cycles at one bank, 3 during a flush |
| Flush and commit | full box in 128 cycles plus latency, commit within 8 cycles | 128 flits on consecutive cycles, the first 15 to 16 cycles after the closing pair; commit assertions pass | `fullflush` and the assertions pass at 0.8 ns |
| Utilization | 56% in a rectangle of about 3:2 | 55.8% of a 117.504 x 172.8 um die | 55.8% of the same die |
| Cells | at most 100,000 | 47,287 placed, 8,282.5 um2 | 47,192 placed, 8,283.7 um2 |
| SLVT share | at most 32% of cells | 3.2% | 0.4% |
| Static IR drop | within 3% per rail, 1.5 mW per SRAM | 1.40% (9.8 mV) at 83.3 mW | 1.52% (10.6 mV) at 91.3 mW |
| DRC, LVS, equivalence | clean, proved, every crossing listed | no DRC marker beyond a stock block's, LVS and equivalence pass, 262 crossings pass | no DRC marker beyond a stock block's, LVS and equivalence pass, 261 crossings pass |
| Coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100% and 100%, 28 of 30 and 20 of 20 | 100% and 100%, 28 of 30 and 20 of 20 |
| Hand-off | views that a top can place four times | LEF byte for byte release 1.3's, trial placement passes | LEF byte for byte release 1.3's, trial placement passes |

Both columns passed the whole sign-off with the release bars (`signoff run --release`), on the main
build and in a fresh clone of release 1.8's commit (run r17). Releases 1.2 to 1.7 stay as released;
their figures are in runs r7, r8, r12, r14, r15 and r16 and in the release notes.

## Building and testing

The test command, which CI runs on every change, is

    make ci

It runs the sign-off command's lock and design checks on the committed sources, and then works on the
patched copies of the sources of the two parts in use. For `fre_eco4` it runs the lock, design,
bench, coverage and mutant checks, synthesis, the layout through detailed placement (which stops on
an unconstrained endpoint, a constraint that matches nothing, an illegal placement or a broken
supply net), the equivalence proof of the placed netlist against the RTL, `signoff run --early` on
the placed design, the floorplan and scan check (`scripts/check_floorplan.tcl`) with its bad case,
which must fail, and the scan shift and four-state reset checks on the placed netlist with their bad
cases. For the grade it runs the lock, design, bench, coverage and mutant checks at 0.8 ns.

`make ECO=eco4 final` takes release 1.8 to GDS in `build/fre_eco4/` from the sources with ECO 1's,
ECO 2's, ECO 3's and ECO 4's patches (`eco/`), with release 1.2's scripts and settings and
`flow/eco3_settings.tcl`; `make GRADE=1g25 final` does the same for the grade in `build/fre_1g25/`
from the sources with ECO 1's, ECO 3's and ECO 4's patches at 0.8 ns, with its own settings
(`flow/grade_1g25.tcl`, `grade/1g25.mk`) and a leakage recovery stage. Both take their pins from the
committed pin reference `constraints/fre_pins.def`, which `make pin-reference` writes from release
1.3's final DEF. `make ECO=eco4 handoff` writes the hand-off views and checks the stand-alone
constraints. `make signoff` signs off both parts, each with the whole sign-off, the project's own
checks on the final netlist, the trial placement of the abstract and the layout measurements, and
fails if any fails; it builds release 1.3's final DEF first, against which sign-off holds the pins,
their order, the outline and the top supply wires. `make ECO=eco4 signoff SIGNOFF_FLAGS=--record`
also renews the part's row in `runs/signoff.csv`, the figures that sign-off's record check compares
within 2%. `make synth`, `make place`, `make equiv` and `make picture` run single steps, with
`ECO=eco4` or `GRADE=1g25`. Each stage reruns only when the content of its inputs changes.

Without `ECO`, `make` builds release 1.2 from the committed sources, and `make ECO=eco1` builds
release 1.3 from it by ECO 1's functional patch (`flow/functional_patch.tcl`); release 1.3's final
DEF is the pin reference's source. The scripts of the spare cells (`spares/`, `flow/spares.tcl`) and
of ECO 2's metal-only change (`eco/eco2_delta.txt`, `scripts/eco_query.py`,
`flow/metal_eco.tcl`, `scripts/compare_masks.py`) stay in the tree for releases 1.5 and 1.6; `make
signoff` and `make ci` no longer run them, and release 1.6's commit, 824958a, builds and signs off
every earlier configuration with them. Release 1.7's `fre_eco3` (`eco/eco3.mk`,
`signoff/fre_eco3.toml`) stays in the tree too, outside `make signoff` and `make ci`; its commit,
c266ef5, builds and signs it off.

The project needs make, Python 3, Tcl and the installed `signoff` command, which is its sign-off.
Only SIGNOFF PASS from `signoff run signoff/fre_eco4.toml` (release 1.8 at 1.125 GHz, after `make
ECO=eco4 final handoff`) and `signoff run signoff/fre_1g25.toml` (the grade, after `make GRADE=1g25
final handoff`) signs the parts in use off. The synthesis, layout, simulation and equivalence tools,
their versions and which step each runs are in `tools/README.rst`, and nothing outside `tools/`
names them. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Releases

The repository holds no tags, so each release is named by its commit. A clone of a release rebuilds
its final DEF byte for byte (checked for every release in run r14, for releases 1.2 to 1.6 at
release 1.6's commit in run r15, and for releases 1.2 and 1.3 at release 1.7's in run r16 and at
release 1.8's in run r17), and the release notes give its history.

| Release | Commit | Configuration | What it is | Run |
|---|---|---|---|---|
| 1.0 | f6057eb | `fre`, at its commit | the hard macro at 1.125 GHz | r5 |
| 1.1 | 25cd53e | `fre`, at its commit | release 1.0's function on a 4.5% smaller outline | r6 |
| 1.2 | bd98e17 | `fre` (`make`) | release 1.1 closed on extracted parasitics by an ECO stage | r7 |
| 1.3 | 87aa74e | `fre_eco1` (`make ECO=eco1`) | ECO 1 in release 1.2's layout, CTRL.enable resetting to 0 and STATUS bit 2 | r8 |
| 1.4 | 5c0d4c2 | `fre_1g25`, at its commit | speed grade of release 1.3 at 1.25 GHz, pin for pin | r12 |
| 1.5 | 29c76f7 | `fre_spare`, at its commit or 824958a | release 1.3's layout with 660 spare cells for metal-only changes | r14 |
| 1.6 | 824958a | `fre_eco2`, at its commit | ECO 2 in release 1.5's metal: STATUS bit 3 shows the pairs held at the pair ports | r15 |
| 1.7 | c266ef5 | `fre_eco3` and `fre_1g25`, at its commit | ECO 3 in both parts, each laid out anew pin for pin with release 1.3 | r16 |
| 1.8 | f2254ef | `fre_eco4` (`make ECO=eco4`) and `fre_1g25` (`make GRADE=1g25`) | ECO 4 in both parts, each laid out anew pin for pin with release 1.3 | r17 |

## What is open

Release 1.8 (the plan of ECO 4, section What stays open):

- Neither part has spare cells, so a later fix of their control logic is a new layout or a functional patch, not a metal-only change.
- The reference model's cycle model of admission has no flush reads and is off for the flush check, and outside a flush the old and new rules grant alike, so no run compares the new rule with the RTL cycle by cycle.
- Which starts of the flush check fall in step with the flush depends on the random indices and the streams' first cycle; nothing makes sure that one always does.
- The testbench bounds a port's wait for two traffic patterns, at one bank and during a flush; no proof covers every pattern.
- `fre_eco4`'s mean `clk` insertion delay is 294.6 ps at SS and 157.9 ps at FF, 13.3 and 6.6 ps over release 1.3's (the integration notes, section Release 1.8).
- `fre_eco4`'s port skew is 23.8 ps at SS (release 1.7: 16.6 ps, release 1.6: 11.1 ps), and it has 667 hold buffers (release 1.7: 526) (run r17).
- The grade has no bit 3, so software on a node that mixes the parts keeps to the older rule on the grade.
- Bit 3 can stay 1 while a held pair waits for a box that the other port has not closed; the host must then run the ports again or reset the core.
- Two of the 30 mutants in each part's draw survive, clock-pin inversions of the bank queue and the SRAM model, as in ECO 1's, ECO 2's and ECO 3's.

Release 1.7 (the plan of ECO 3, section What stays open):

- Its admission can keep a priority port waiting through a whole flush while the other port streams; release 1.8 mends it.
- `signoff run --release` on release 1.7 did not reach a verdict; `make signoff` passed both parts in a fresh clone (run r16).
- `fre_eco3`'s port skew is 16.6 ps at SS against release 1.6's 11.1 ps, and its hold at FF +2.1 ps against +3.4 ps (run r16).

Release 1.6 (the plan of ECO 2, section What stays open):

- The review of the plan came after the stage's first runs, not before the first layout run (run r15).

Release 1.5 (the spare-cell plan, section What stays open):

- One endpoint, the compactor's `g_store[3]` clock-gate enable from `pkt_ready` (20.0 ps at SS), can take no spare.
- A group repairs the hold of one to three endpoints, so a hold repair across a bus is not a metal-only change.
- Its hand-off netlist writes the 33 tie-high spares without pins and leaves out the decap cells, which a top's LVS would find; release 1.6 adds a netlist for LVS (the release notes, Release 1.6).

The speed grade (the plan of the grade, section What stays open; release 1.8's layout, run r17):

- Its mean `clk` insertion delay misses release 1.3's by 17.0 ps at SS (early) and 5.9 ps at FF (late) (also in the integration notes, section Speed grade 1g25).
- It has 770 hold buffers against release 1.3's 482, 294 of them on scan paths.
- Its standard cells leak 9% more at SS than release 1.3's, and its drop leaves the node's grid 8.3 mV instead of 9.1 mV.
- Its bench runs `short_reset` at 0.8 ns, which meets five reset phases of `cfg_clk` where the run aims at nine.

ECO 1 (the plan of ECO 1, section What stays open):

- Three weaknesses of the register port's handshake stay, which the specification states (design review R28 to R30).
- The search for changed registers is random for 7,096 registers, and the copied cones repeat some logic.
- The patched bench derives the core's reset points from the synchronizer's stated edges, and leaves writes of CTRL during a core reset untested.
- Four leaf clock nets were routed again, and the mean `cfg_clk` insertion delay moved by 0.8 ps at SS.
- Two of the 30 mutants in ECO 1's draw survive.

Every release (the release notes, section What stays open):

- Three of the 30 mutants in the release's draw survive, and no test catches them.
- The `short_reset` run sweeps the reset's phases fully only at a core period that does not divide 4 ns.
- The locked `cfg_reset` run holds `cfg_rst_n` low for three `cfg_clk` cycles, one under the specification's minimum.
- The hand-off timing models rest on one extraction and the register file's typical-only view.
- No top has been timed with the hand-off views, and the trial's top grid was not checked by a rule deck.
- Sign-off's DRC deck runs on its own sample of windows, 44 of the die's 216 in run r7.

The layout flow (the plan, in the sections named):

- The routed design fills 55.8% of the core in release 1.3 and in `fre_eco4`, under the 56% target, since the outline that the sizing rule gives came out worse (Floorplan).
- The 31 ungated port registers of `clk` arrive up to 15 ps after the mean at SS, and a hold buffer on `pkt_ready` makes its clock-gate enables the worst setup paths (Clocking).
- The hold-buffer classes and cell groups of `make measure` rest on the repairs' instance names (Sizes and margins).
- The ECO stage's recovery from a router stop has not run, its hold margin rests on two layouts, and it counts no hold miss of mode `shift` (Closing on the routed design).
