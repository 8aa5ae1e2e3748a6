diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -217,8 +217,11 @@
 The pairs of one port are admitted in order, and both updates of a pair are
 admitted in the same cycle. When both ports have a pair waiting and the banks
 cannot take both, priority alternates between the ports. A port's pair that
-waits for any reason blocks only that port. The exact admission rule is given
-in the Kniphofia-FRE plan, section Admission.
+waits for any reason blocks only that port, with one exception: while the
+pair of the port with priority could be admitted but waits for room in a
+bank, the other port admits no pair with an update for that bank, so neither
+port waits for as long as the other one streams. The exact admission rule is
+given in the Kniphofia-FRE plan, section Admission.
 
 
 Boxes, tiles and flushes
@@ -687,7 +690,9 @@
        returns either the value taken before the reset or one taken after it.
    * - A configuration reset during an access
      - ``csr_ack`` falls with the reset. If ``csr_req`` is still high when
-       the reset ends, the access is done again.
+       the reset ends, the access is done again and acknowledged as usual.
+       An access whose ``csr_req`` falls before its acknowledge gets none,
+       and the next request is served after it.
    * - A write of CTRL.enable while a bundle push is in flight
      - The push in flight carries the old enable, and the ports and STATUS
        bit 2 keep following it. A second push follows with the new enable,
Only in t12x/doc: interface.rst.orig
