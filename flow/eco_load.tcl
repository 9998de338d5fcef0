# the spliced DEF back into a database for the flow's final steps
foreach lef $::env(ECO_LEFS) { read_lef $lef }
read_def $::env(ECO_SPLICED_DEF)
write_db $::env(ECO_ROUTE_DB)
