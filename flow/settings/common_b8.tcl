# Eight-bank derivative: settings shared by every stage

# The tower banks are the 128-word register file, and the track store keeps
# the 64-word one.
lappend macro_masters fakeregfile_128x64

# Macro clock taps
# At depth 3 banks 3 to 6 tapped the output of one leaf buffer, which the tree
# reached 5 ps later than its neighbours, and stayed 12 to 18 ps after the
# flop mean with the largest buffer sizes. One level nearer the port every
# macro lies within 5 ps of the mean at the tree stage with middle sizes.
set macro_clock_tap_depth 2
