V7 enclosure at the ends of the M7 straps
=========================================

The whole sign-off run of route-8 passed drc on its default draw of 50 of the
die's 247 windows. A second draw (``signoff run --only drc --seed 4``) on the
same layout found four markers along the north edge::

   FAIL  drc          3 of 4 items passed, 267 s
           fail rule/V7.M7.EN.1: 4 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (169.04, 123.74) in eg_finder, (163.66, 123.74) in eg_finder, (174.42, 123.74) in eg_finder and 1 more; stock blocks have none

The grid generator trims each M7 strap at its last connection. With the top
mesh at a 10.8 um pitch, the northmost M8 strap (VSS, y = 122.16 to 123.76 um)
is the last connection of every VSS M7 strap, and the strap ended exactly at
the top edge of its V7 array. M7 straps are of minimum width, so a V7 cut has
no enclosure on the sides and needs 11 nm at both ends. Every VSS M7 strap
along the north edge had this fault, not only the four in the drawn windows.

The M7 straps now run to the die's edges (``-extend_to_boundary``), past every
via array. On the same netlist (run m7-1) the drawn windows of seed 4 are clean
and the M7 straps span 0 to 127.71 um. Setup and hold in the flow moved to 17.0
and 10.0 ps, and the hold cells to 1,937 (1.68%).

The default draw covers about a fifth of the die, so after this fault the
final layout is also checked with further draws (``runs/signoff.rst``).
