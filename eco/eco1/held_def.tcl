# The held database as DEF, for the route's own session
read_db $::env(ECO1_BUILD)/5_1_eco1_held.odb
write_def $::env(ECO1_BUILD)/5_1_eco1_held.def
