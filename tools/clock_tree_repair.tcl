# Hook of the ECO stage: laypnr's own repair_clock_tree evens out the routed
# tree, rerouting and extracting the nets that it changes, and keeps a round
# only where the clock's arrival spread falls within the tree's skew target
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW) -judge_by skew -rounds 4 \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
