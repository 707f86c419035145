# Keep the drawn shapes of the abstract only within 1 um of the block's edge
# and close the rest (laypnr's -edge_detail): the slice's LEF then takes
# 1.1 MB instead of 42 MB, and the top's router still sees every shape
# beside the pins.
set ::abstract_options {-edge_detail 1.0}
