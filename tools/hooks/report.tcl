# Failing paths by register

# List each register that misses setup, with where its time goes, for the RTL owners.
report_failing_paths -format tsv -slack_max 0 -max_count 100 -file $::env(STAGE_OUT).failing.tsv
puts "failing paths: $::env(STAGE_OUT).failing.tsv"
