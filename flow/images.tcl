# ------------------------------------------------------------------
# images.tcl  Routed layout and global-route congestion pictures
# ------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $backend_threads

set image $::env(IMAGE)
file mkdir [file dirname $image]

# ------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------

if {[string match *routed.png $image]} {
    read_db $build_dir/final/$design_name.odb
    save_image -width 900 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option [list {Instances/Physical/Fill cell} false] \
        $image
}

# ------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------

# The route stage's first global route, repeated on the clock-tree
# database, since the routed database keeps no congestion map
if {[string match *congestion.png $image]} {
    read_stage $build_dir/cts.odb
    set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
    global_route -congestion_iterations 50 -allow_congestion -verbose
    save_image -width 900 \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option [list {Heat Maps/Routing Congestion} true] \
        $image
}

if {![file exists $image]} {
    error "images: $image was not written"
}
