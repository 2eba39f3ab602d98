# Router markers after detailed routing

# Mend what detailed routing left, and stop on any marker that stays
set markers [finish_route]
puts "finish route: $markers markers left"
if {$markers > 0} {
  error "finish route: $markers markers left after routing"
}
