# eg_cluster16_asap7: the 16-tower strip level, on the ASAP7 settings

LEVEL_DEFINES := EG_NUM_ETA=16

# design-rule draws beyond sign-off's own; on the release 1.2 layout the run's draw and seeds 1 to 23
# left the lower-left window unchecked
DRC_SEEDS := $(shell seq 1 30)
