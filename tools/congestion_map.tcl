# the router's forecast of the crowded places on a copy of the design, for the congestion map
set routable [check_routability -report_file $out/congestion_map.rpt]
puts "routability forecast: $routable"
