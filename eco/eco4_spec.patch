diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -219,9 +219,10 @@
 cannot take both, priority alternates between the ports. A port's pair that
 waits for any reason blocks only that port, with one exception: while the
 pair of the port with priority could be admitted but waits for room in a
-bank, the other port admits no pair with an update for that bank, so neither
-port waits for as long as the other one streams. The exact admission rule is
-given in the Kniphofia-FRE plan, section Admission.
+bank, the other port admits no pair with an update for any bank that the
+waiting pair has an update for, so neither port waits for as long as the
+other one streams. The exact admission rule is given in the Kniphofia-FRE
+plan, section Admission.
 
 
 Boxes, tiles and flushes
