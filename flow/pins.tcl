proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set west_ports [port_names {desc_* fill_*}]
set east_ports [port_names {pf_* hit_*}]
set south_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $west_ports && $name ni $east_ports} {
        lappend south_ports $name
    }
}

# host side above the stream table, fetch engine side below the keep-out, the rest east of the stream table
set west_region left:${west_pin_floor}-[expr {$die_height - $pin_keepout_gap}]
set east_region right:${pin_keepout_gap}-[expr {$die_height - $keepout - $pin_keepout_gap}]
set south_region bottom:[expr {$stream_right + $pin_keepout_gap}]-[expr {$die_width - $pin_keepout_gap}]
set_io_pin_constraint -pin_names $west_ports -region $west_region
set_io_pin_constraint -pin_names $east_ports -region $east_region
set_io_pin_constraint -pin_names $south_ports -region $south_region
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude top:* -min_distance 2 -min_distance_in_tracks
