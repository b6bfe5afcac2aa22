# Setup slack that the ECO's sizing asks for beyond each level's target, in ns: the metal fill's
# setup cost timed as grounded shapes by scripts/fill_timing.sh on run 17 (partition 0.408,
# top 0.385 ns). The fill is in the GDS only, so no extraction sees it (flow/eco/eco.tcl).
BANK_FILL_MARGIN = 0.41
TOP_FILL_MARGIN = 0.39
