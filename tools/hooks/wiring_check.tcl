read_db $::env(STAGE_INPUT)

# opens, dead ends, rings and joints by metal alone
set faults [check_wiring -verbose]
puts "wiring faults: $faults"
