# Top-level outline
# The die follows from the macro rows, the edge bands, the steering bands and
# the partition block, as derived in the specification's floorplan section.
# The floorplan hook places every macro and stops when a band comes out
# narrower than planned.
export DIE_AREA = 0 0 2500 2700
export CORE_AREA = 10.12 10.88 2489.88 2689.12
