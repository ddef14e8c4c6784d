# Parasitic estimates

# Estimate from the kit's extraction rules for the slow corner, which sign-off extracts with, so that the tree's
# balance and the repairs see what extraction will give. The wire model alone read the clones' clock pins 0.1 ns
# early on average and up to 0.25 ns apart from extraction.
set_extraction_rules_file -flow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
