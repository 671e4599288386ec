# Eight-bank derivative: settings shared by every stage

# The tower banks are the 128-word register file, and the track store keeps
# the 64-word one.
lappend macro_masters fakeregfile_128x64
