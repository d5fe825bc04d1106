# Parasitics of a routed database

# The extraction runs in a session of its own, which writes no database, because
# extract_parasitics drops the router's patch shapes from the database that it reads.
read_db $::env(DATABASE)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
puts "extract: wrote $::env(SPEF)"
