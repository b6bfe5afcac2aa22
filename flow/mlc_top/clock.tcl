# TREE SETTINGS
# The stage reads these after this hook. The Liberty fanout limit of 8 binds the tree too, so
# leaf clusters stay at 8 sinks and the trunk is buffered every 100 um.
set ::env(CTS_CLUSTER_SIZE) 8
set ::env(CTS_CLUSTER_DIAMETER) 60
set ::env(CTS_BUF_DISTANCE) 100
