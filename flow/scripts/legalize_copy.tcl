# Legalized copy of the globally placed block, for the checks in CI

read_db $::env(LEGALIZE_IN)
detailed_placement

# Supply pins of the cells that placement added
source flow/scripts/post_place.tcl

write_db $::env(LEGALIZE_OUT)
