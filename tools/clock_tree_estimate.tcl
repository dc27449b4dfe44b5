# Hook of the clock-tree stage: with laypnr's set_extraction_rules_file its wire
# estimates foretell the extraction of the routed layout, so the tree is
# balanced on the wires that sign-off will read rather than on the kit's
# per-layer values
set_extraction_rules_file $::env(RCX_RULES)
