# Wire estimates from the kit's extraction rules in place of the platform's values per length. On the release
# 1.4 layout of the eight-context part they put the gated branches within 2.7 ps (rms) of their routed arrivals,
# where the platform's values with clock wires on M5 were 17.5 ps off.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_estimate_model forecast
