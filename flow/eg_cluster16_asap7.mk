# eg_cluster16_asap7: the 16-tower strip level, on the ASAP7 settings

LEVEL_DEFINES := EG_NUM_ETA=16

# the locked outline, as released: 202 rows of 2,066 sites
FLOORPLAN_CORE := 202:2066

# design-rule draws beyond sign-off's own; on the release 1.2 layout the lower-left window first
# came up in seed 24
DRC_SEEDS := $(shell seq 1 30)
