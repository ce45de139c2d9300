# Routing of edits on a routed layout

# Route the changed nets globally and in detail, and time them
set ::eco_route_result [follow_edits -detailed -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]]
puts "ECO route: $::eco_route_result"
