Kniphofia-FRE release notes
===========================

Release 1.0
-----------

Release 1.0 is the hard macro ``fre`` built from commit f6057eb (tag
``v1.0``). Run r5 rebuilt it in a fresh clone from synthesis to GDS with
``make signoff`` and ended in SIGNOFF PASS with the locked limits compared.
``signoff run --release`` then passed on the same build with nothing open.

The release holds:

- the RTL frozen at commit 641563d, with the one later change of the
  closing order (design review R15)
- the routed layout at 1.125 GHz, 56.4% utilization on a die of
  120.096 x 177.12 um, with the M8 and M9 supply straps at a 10.8 um pitch
  for each net
- the hand-off set of ``make handoff``: GDS with the eight register files
  as empty cells, the abstract with ``SYMMETRY Y``, Liberty at SS and FF,
  stand-alone constraints at SS and FF, the final netlist with 16 scan
  chains, and the extracted parasitics
- the integration notes, with the placement grid for R0 and MY, the supply
  straps, the clock insertion delays, the scan chains and the block's share
  of the drop (1.84%, leaving 1.16% to the node's grid)
- a trial placement of four copies, two of them mirrored, that reads only
  the kit and the hand-off views and routes every pin (``make trial``)

What stays open is listed in the README. In short, three mutants of the draw
survive with no test that catches them, no top has yet been timed with the
hand-off views, and the hand-off views rest on one extraction and on the
register file's typical-only view.

The next work is area recovery, prepared by the measurements of run r4. Most
hold buffers exist for the 15 ps hold margin of the repair, and the east band
of the floorplan is at about half the density of the west band.
