# ====================================================================
# pnr_hooks.tcl    Router settings of its own, for every stage
# ====================================================================

# Wire estimates fitted to the kit's extraction rules, so that placement
# sees the delays that routing and sign-off will
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
