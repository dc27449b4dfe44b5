# eg_cluster16_asap7: the 16-tower strip level, on the ASAP7 settings

LEVEL_DEFINES := EG_NUM_ETA=16
