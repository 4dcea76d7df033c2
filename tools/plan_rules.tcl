# laypnr's wire estimates from the extraction rules, for the clock plan
#
# Without a rules file laypnr prices estimated wires by the layer values of the platform's RC
# script, which put the 1.4 top's clk registers 60 to 85 ps late at SS on its global routes.
# With the rules read, estimate_parasitics follows extraction. The cut resistances must be set
# on the technology's layers before this is sourced.
set_extraction_rules_file $::env(RCX_RULES)
