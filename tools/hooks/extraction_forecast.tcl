# Estimates from the kit's extraction rules, so that the stages see the wires as sign-off's
# extraction will
set_extraction_rules_file $::platform/rcx_patterns.rules -flow
