# TOPMETAL2 STRAPS
# The top's supply straps cross each partition in one band a pitch: its lower edge and height,
# in um, in the partition's own coordinates. The partition's TopMetal2 fill keeps clear of it.
export TOP_STRAP_PITCH = 78.48
export TOP_STRAP_BAND = 41.58 26.0
