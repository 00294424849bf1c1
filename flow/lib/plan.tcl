# Floorplan figures that tie the two levels together

# Channels between the engines at the top
set channel_range {10.0 40.0}

# The top's outline, and the band it keeps under the engines for its logic channel and macro row
set top_aspect 2.5
set top_band 410.0
