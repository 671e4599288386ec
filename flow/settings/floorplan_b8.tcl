# Eight-bank derivative: outline and macro rows

# Outline
# The die is at most 16,250 um2 at 3:2, 10% under release 1.2. A core of 3:2
# inside the 2.16 um margin is then at most 150.73 x 100.49 um, which snaps to
# 2,790 sites and 372 rows: a core of 150.660 x 100.440 um and a die of
# 154.980 x 104.760 um (16,236 um2).
set core_size {150.660 100.440}

# Bank rows
# Arrangement A stands banks 0 to 3 on the north edge in R0 and banks 4 to 7
# on the south edge in MX, four columns in the west half, so stream s writes
# the two neighbours 2s and 2s+1. Arrangement B stands all eight on the north
# edge. The track store follows the last column on the south edge in both.
# The outline study at global route (runs/b8_outline.rst) chose B, for its
# slack and hold cells.
set bank_arrangement B
if {[info exists ::env(B8_ARRANGEMENT)] && $::env(B8_ARRANGEMENT) ne ""} {
  set bank_arrangement $::env(B8_ARRANGEMENT)
}
set bank_columns [dict get {A 4 B 8} $bank_arrangement]

# The outline study gives other cores as B8_CORE_SIZE, width and height in um.
if {[info exists ::env(B8_CORE_SIZE)] && $::env(B8_CORE_SIZE) ne ""} {
  set core_size $::env(B8_CORE_SIZE)
}

# Column pitch
# The bank's pins are 24 nm squares on its west edge, and its M4 obstruction
# starts 100 nm inside it. At the shared pitch of 13.77 um (286.875 M5
# pitches) the M5 tracks cross the pins of banks 4 to 7, where the router
# then drops its M4-M5 via inside the pin, and the via's M4 breaks the
# spacing to the obstruction (the first detailed route of the trial layout
# left 710 violations, all but a few at the pins of banks 4, 5 and 7). A
# pitch of 0.432 um steps, nine M5 pitches and eight sites, gives every bank
# the pins' place against the M5 tracks that bank 0 has, where the router
# reaches each pin along M4 from the channel.
set column_pitch_step 0.432
