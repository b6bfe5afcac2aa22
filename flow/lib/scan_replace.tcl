# Flops become scan flops as the synthesized netlist enters the database. That is ahead of the
# outline, so their area counts, and ahead of the power grid, after which scan_replace crashes
# on this kit. It makes new instances, which constraints read before it no longer name, so the
# floorplan reads the SDC afresh.
scan_replace
