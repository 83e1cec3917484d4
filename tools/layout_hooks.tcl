# ============================================================================
# layout_hooks.tcl : settings that only the layout tool takes
# ============================================================================

# Wire estimates from the extraction rules of the slow corner
set_extraction_rules_file $rc_rules
