p4, p5: the queue's free count
==============================

Run p4 placed QUEUE_DEPTH 16. The worst path (-19.4 ps) ran from the
steering register's valid bits through each queue's own count of the updates
on the four buses into its free count::

  Startpoint: u_admission.steer_valid[0]
  Endpoint:   u_bank3.u_queue.free_count[4]
    81.3    81.3 v u_admission.steer_valid[0]/QN
   105.9   258.7 v FAx1/SN                  bus hit count
    46.2   395.6 ^ rebuffer4107/Y           fanout to 64 entry selects
   ...     831.6 ^ u_bank3.u_queue.free_count[4]/D

The same count also feeds the 64 entry-select comparators, whose load slowed
it. The admission already knew the count a cycle earlier.

Fix (RTL): the admission registers the number of updates that it sends to
each bank, and the queue takes that count for its free count and write
pointer. An assertion in the queue holds the count equal to the buses' hits.

Run p5: the free-count path left the top of the list. The worst path is now
the admission budget itself, 540 ps arrival into ``u_input0.read_pointer``
(-17.5 ps against 600 ps less uncertainty and setup); with setup the loop
ends at 590 ps, inside the plan's 600 ps.
