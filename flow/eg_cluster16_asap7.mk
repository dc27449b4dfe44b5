# eg_cluster16_asap7: the 16-tower strip level, on the ASAP7 settings

LEVEL_DEFINES := EG_NUM_ETA=16

# design-rule draws beyond sign-off's own: the run's draw and these six covered all 72 windows
DRC_SEEDS := 1 2 3 4 5 6
