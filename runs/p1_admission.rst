p1, p2: the admission loop at placement
=======================================

Run p1 placed the first full netlist (QUEUE_DEPTH 8, 32,169 synthesized
cells) on a die of 105.4 x 155.5 um. Setup met with +53 ps at SS with ideal
clocks, but the admission loop, which the plan holds to 600 ps at placement,
arrived at 728 ps::

  Startpoint: u_tracker.box_size[10]      (SDFHx1, clk)
  Endpoint:   u_input1.head_force[44]     (SDFHx1, clk)
    87.4    87.4 ^ u_tracker.box_size[10]/QN
   ...     508.3 ^ rebuffer2724/Y           range check, fit, admit
    68.5   671.9 ^ load_slew3770/Y (BUFx6f) pop fans out to the skid data
    84.3   756.3 ^ u_input1.head_force[44]/D

About 270 ps went to the range compare of the head's index against the
sampled box size, and about 190 ps to the buffer tree that carried the pop to
every data bit of the skid buffer.

Fix (RTL): skid entries are written only on a push and read through a
registered pointer, so the pop reaches no data register; each entry keeps
registered in-range flags; the steering register's data loads whenever a head
is valid. A box waits one cycle to open after the core's configuration copy
loads, so the flags always match the size that the box samples.

Run p2 placed the new RTL. Without a budget the admission paths still landed
anywhere between 700 and 830 ps, because synthesis trades every path that is
not critical for area. With a 600 ps budget on the paths into the front end's
flops, read by synthesis and placement only, they arrived at 516 ps. The
budget is kept (``constraints/fre_func_budget.sdc``); sign-off does not read it.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst admission arrival
     - WNS
   * - p1, committed RTL
     - 728 ps (756 ps in a rerun)
     - +53.0 ps
   * - p2, new RTL, no budget
     - 830 ps
     - -1.9 ps
   * - p2, new RTL, budget
     - 516 ps
     - -5.7 ps
