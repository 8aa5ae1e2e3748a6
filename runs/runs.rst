Runs
====

One row per run that reached a stage. Slack is in ps at the SS corner in mode
``func``; placement runs use placement parasitics and ideal clocks, and the
admission budget of 600 ps (``constraints/fre_func_budget.sdc``) is part of
their worst path group. Hold is not judged before the clock tree. Overflow is
the global placer's final density overflow at placement, and the global
router's at routing. Area is the standard cells and macros of the placed
design, from the LEF sizes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - QUEUE_DEPTH
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - p1
     - detailed placement
     - 8
     - +53.0
     - 0
     - not judged
     - no routing overflow (trial global route)
     - not run
     - 8,276 cells (55.0%)
     - ``p1_admission.rst``
   * - p2
     - detailed placement
     - 8
     - -5.7
     - -7.8
     - not judged
     - not recorded
     - not run
     - not recorded
     - ``p1_admission.rst``
   * - s3
     - synthesis and workload, depths 4 to 16
     - 4 to 16
     - see record
     - see record
     - not judged
     - not run
     - not run
     - see record
     - ``s3_queue_depth.rst``
   * - p4
     - detailed placement
     - 16
     - -19.4
     - -19.4
     - not judged
     - 0.0998 (placer)
     - not run
     - 10,351 (55%)
     - ``p4_free_count.rst``
   * - p5
     - detailed placement
     - 16
     - -17.5
     - -17.5
     - not judged
     - 0.0998 (placer)
     - not run
     - 10,351 (55%)
     - ``p4_free_count.rst``
   * - r1
     - GDS and the whole sign-off run
     - 16
     - +22.5 (sign-off, func SS)
     - 0
     - +11.9 (sign-off, func FF)
     - 34 edges over the derated capacity, none short of tracks
     - 0 (router); 0 (DRC deck)
     - 8,904 cells, 2,247 SRAMs (56.3%)
     - ``r1_first_signoff.rst``
   * - r2
     - whole sign-off, SIGNOFF PASS
     - 16
     - +22.5 (sign-off, func SS)
     - 0
     - +11.9 (sign-off, func FF)
     - as r1
     - 0 (router); 0 (DRC deck)
     - 8,904 cells, 2,247 SRAMs (56.3%)
     - ``r2_signoff_pass.rst``
   * - r3
     - whole sign-off, SIGNOFF PASS, after the closing-order change
     - 16
     - +40.5 (sign-off, func SS)
     - 0
     - +12.0 (sign-off, func FF)
     - 3 edges over the derated capacity after repair, none short of tracks
     - 0 (router); 0 (DRC deck)
     - 8,917 cells, 2,247 SRAMs (56.4%)
     - ``r3_order_change.rst``
   * - r4
     - supply grid change; sign-off's layout, timing and drop checks
     - 16
     - +38.1 (sign-off, func SS)
     - 0
     - +12.3 (sign-off, func FF)
     - 16 edges over the derated capacity after repair, none short of tracks
     - 0 (router); 0 (DRC deck)
     - 8,907 cells, 2,247 SRAMs (56.4%)
     - ``r4_supply_grid.rst``
   * - r5
     - release 1.0: whole sign-off, SIGNOFF PASS with lock compared, then ``--release``
     - 16
     - +38.1 (sign-off, func SS)
     - 0
     - +12.3 (sign-off, func FF)
     - as r4
     - 0 (router); 0 (DRC deck)
     - 8,907 cells, 2,247 SRAMs (56.4%)
     - ``r5_release.rst``
   * - r6
     - release 1.1: area recovery on a smaller outline; whole sign-off, then ``--release``
     - 16
     - +29.5 (sign-off, func SS)
     - 0
     - +9.2 (sign-off, func FF)
     - 6 edges over the derated capacity after repair, none short of tracks
     - 0 (router); 0 (DRC deck)
     - 8,347 cells, 2,247 SRAMs (56.2%)
     - ``r6_area_recovery.rst``
   * - r7
     - release 1.2: ECO stage on the routed design; whole sign-off, then ``--release``
     - 16
     - +19.2 (sign-off, func SS)
     - 0
     - +3.4 (sign-off, func FF)
     - 5 edges over the derated capacity after repair, none short of tracks
     - 0 (router, also after the ECO); 0 (DRC deck)
     - 8,263 cells, 2,247 SRAMs (55.7%)
     - ``r7_eco_stage.rst``
   * - r8
     - release 1.3: ECO 1 built into release 1.2's final layout; whole sign-off of both configurations, then ``--release``
     - 16
     - +20.0 (sign-off, func SS)
     - 0
     - +3.4 (sign-off, func FF)
     - incremental global route of 137 nets, no overflow
     - 0 (router, patch and ECO stage); 0 (DRC deck)
     - 8,269 cells, 2,247 SRAMs (55.8%)
     - ``r8_eco1.rst``
   * - r9
     - release 1.3's final database timed at 0.8 ns, path classes; leakage recovery tried on it
     - 16
     - -70.6 (extracted, func SS, 0.8 ns)
     - -837.1
     - +4.7 (extracted, FF)
     - not run
     - not run
     - release 1.3's
     - ``r9_release13_at_0p8ns.rst``
   * - r10
     - grade 1g25: synthesis at 0.8 ns in LVT and SLVT to the ECO stage
     - 16
     - +17.5 (extracted, func SS, 0.8 ns); +10.8 at global route
     - 0
     - +4.6 (extracted, FF, after the ECO stage)
     - 5 edges after the router's passes, none short of tracks
     - 0 (router)
     - not recorded
     - ``r10_grade_trials.rst``
   * - r11
     - grade 1g25: insertion chain and leakage recovery; whole sign-off
     - 16
     - +15.6 (sign-off, func SS, 0.8 ns)
     - 0
     - +3.7 (sign-off, func FF)
     - 5 edges after the router's passes, none short of tracks
     - 0 (router); 0 (DRC deck)
     - 8,260 cells, 2,247 SRAMs
     - ``r10_grade_trials.rst``; sign-off failed on slew at 79 scan-enable pins and could not run the workload at 0.8 ns
   * - r12
     - grade 1g25, release 1.4: leakage recovery with its slew check, bench at 0.8 ns; whole sign-off
     - 16
     - +15.2 (sign-off, func SS, 0.8 ns)
     - 0
     - +3.7 (sign-off, func FF)
     - 5 edges after the router's passes, none short of tracks
     - 0 (router, also after the ECO); 0 (DRC deck)
     - 8,260 cells, 2,247 SRAMs (55.7%)
     - ``r12_grade_1g25.rst``
   * - r13
     - release 1.5: spare cells in release 1.3's layout, first insertion; whole sign-off
     - 16
     - +19.9 (sign-off, func SS)
     - 0
     - +3.4 (sign-off, func FF)
     - none (incremental route of 33 tie nets)
     - 90 (router, first attempt), 0 after 8 attempts; 0 (DRC deck)
     - 8,344 cells, 2,247 SRAMs
     - ``r13_spare_trials.rst``; sign-off failed on the spare flops as clock-tree changes and on the missing record
   * - r14
     - release 1.5: spare cells; whole sign-off
     - 16
     - +19.9 (sign-off, func SS)
     - 0
     - +3.4 (sign-off, func FF)
     - none (incremental route of 33 tie nets)
     - 0 (router); 0 (DRC deck)
     - 8,344 cells, 2,247 SRAMs (56.2%)
     - ``r14_spares.rst``
   * - r15
     - release 1.6: ECO 2, STATUS bit 3 from 11 spares in release 1.5's metal; whole sign-off
     - 16
     - +20.0 (sign-off, func SS)
     - 0
     - +3.4 (sign-off, func FF)
     - none (incremental route of 28 nets, every other net held)
     - 3 (router, first attempt at a spare beside held wires), 0 in the second; 0 (DRC deck)
     - 8,344 cells, 2,247 SRAMs (56.2%)
     - ``r15_eco2.rst``
   * - r16
     - release 1.7: ECO 3, both parts laid out anew (``fre_eco3`` at 1.125 GHz); whole sign-off
     - 16
     - +16.7 (sign-off, func SS)
     - 0
     - +2.1 (sign-off, func FF)
     - none
     - 0 (router); 0 (DRC deck)
     - 8,284 cells, 2,247 SRAMs (55.8%)
     - ``r16_eco3.rst``
   * - r16
     - release 1.7: ECO 3, the grade ``fre_1g25`` at 1.25 GHz laid out anew; whole sign-off
     - 16
     - +15.6 (sign-off, func SS)
     - 0
     - +4.0 (sign-off, func FF)
     - none
     - 0 (router); 0 (DRC deck)
     - 8,277 cells, 2,247 SRAMs (55.8%)
     - ``r16_eco3.rst``
   * - r17
     - release 1.8: ECO 4, both parts laid out anew (``fre_eco4`` at 1.125 GHz); whole sign-off
     - 16
     - +38.8 (sign-off, func SS)
     - 0
     - +3.2 (sign-off, func FF)
     - none
     - 0 (router); 0 (DRC deck)
     - 8,282 cells, 2,247 SRAMs (55.8%)
     - ``r17_eco4.rst``
   * - r17
     - release 1.8: ECO 4, the grade ``fre_1g25`` at 1.25 GHz laid out anew; whole sign-off
     - 16
     - +17.1 (sign-off, func SS)
     - 0
     - +3.7 (sign-off, func FF)
     - none
     - 0 (router); 0 (DRC deck)
     - 8,284 cells, 2,247 SRAMs (55.8%)
     - ``r17_eco4.rst``
