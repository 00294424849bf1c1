# Floorplan figures that tie the two levels together

# Channels between the engines at the top
set channel_range {10.0 40.0}

# The top's outline, and the band it keeps under the engines for its logic channel and
# macro row. The band was first estimated at 410 um; 408 um keeps the engine pitch at 13
# straps for the engine's synthesized area after r07, where 410 um took it to 14 straps
# and the top's die from 6.4 to 7.3 mm2. The routed top of r05 had a 412 um band.
set top_aspect 2.5
set top_band 408.0
