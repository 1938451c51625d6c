# ----------------------------------------------------------------------------
# spare_route.tcl    Tie nets routed in the edited database
# ----------------------------------------------------------------------------
# Every net is a regular net of the database here, so the detailed router
# applies every rule of the kit between the tie nets' new wires, the spare
# cells' own shapes and the start wires. The tie nets alone are routed
# globally, by name. The detailed router starts from the wires in place and
# reroutes only where it finds a marker; where a start wire breaks a rule
# against a spare cell or a tie wire, that start net is rerouted too. The
# stage lists each start net whose wire changed, with the rule of the
# first-pass marker that named it.
read_db $::env(SPARE_INPUT_DB)
set block [ord::get_db_block]
set out   $::env(SPARE_OUT)

set handle [open $::env(SPARE_NETS)]
set tie_nets [split [string trim [read $handle]] "\n"]
close $handle
foreach name $tie_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "spare_route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        error "spare_route: tie net $name already has a wire"
    }
}

# A wire's text: its paths' layers, points and vias as the decoder reads
# them, so that a wire moved by a track reads as changed.
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set text {}
    while {[set op [$decoder next]] != 12} {
        switch -- $op {
            0 - 1 - 2 { lappend text p [[$decoder getLayer] getName] }
            4 - 5     { lappend text {*}[$decoder getPoint] }
            6         { lappend text v [[$decoder getVia] getName] }
            7         { lappend text t [[$decoder getTechVia] getName] }
            8         { lappend text r }
        }
    }
    return $text
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [string match $::env(SPARE_PREFIX)* [$net getName]]} continue
    dict set before [$net getName] [wire_text $net]
}
puts "spare_route: [dict size $before] start nets recorded"

# ----------------------------------------------------------------------------
# Global route of the tie nets
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(SPARE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_nets_to_route $tie_nets
tee -variable route_log {global_route -congestion_iterations 50 -verbose \
    -congestion_report_file $out/spare_route_congestion.rpt}
if {![regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $route_log -> overflow]} {
    error "spare_route: no overflow total in the global route log"
}
puts "spare_route: global route overflow $overflow"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The first pass's markers are kept apart, since they name the start nets
# that break a rule against the new cells or wires before any repair.
detailed_route \
    -output_drc $out/spare_route_drc.rpt \
    -drc_report_iter_step 1 \
    -droute_end_iter $::env(SPARE_ITERATIONS) \
    -verbose 1
global_connect
write_db $::env(SPARE_OUTPUT_DB).part

set markers 0
if {[file exists $out/spare_route_drc.rpt]} {
    set drc [open $out/spare_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
puts "spare_route: $markers router markers"

# ----------------------------------------------------------------------------
# Start nets whose wire changed
# ----------------------------------------------------------------------------
# Rules of the first pass's markers, by net
set first_rules [dict create]
set first ""
set first_iteration ""
foreach file [glob -nocomplain $out/spare_route_drc.rpt?*] {
    if {![regexp {(\d+)\D*$} [string range $file [string length $out/spare_route_drc.rpt] end] -> iteration]} continue
    if {$first_iteration eq "" || $iteration < $first_iteration} {
        set first $file
        set first_iteration $iteration
    }
}
if {$first eq ""} {
    error "spare_route: no report of the first pass beside $out/spare_route_drc.rpt"
}
puts "spare_route: first-pass markers from [file tail $first]"
if {$first ne ""} {
    set handle [open $first]
    set rule ""
    while {[gets $handle line] >= 0} {
        if {[regexp {violation type:\s*(\S+)} $line -> rule]} continue
        if {[regexp {srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(\S+)$} $source -> name]} {
                    dict lappend first_rules $name $rule
                }
            }
        }
    }
    close $handle
}

set changed {}
dict for {name text} $before {
    if {[wire_text [$block findNet $name]] ne $text} {
        lappend changed $name
    }
}
set handle [open $out/moved_start_nets.tsv w]
puts $handle "net\tsignal type\tfirst-pass marker rules"
set clock_nets 0
foreach name $changed {
    set net [$block findNet $name]
    set rules "none"
    if {[dict exists $first_rules $name]} {
        set rules [join [lsort -unique [dict get $first_rules $name]] ","]
    }
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
    puts $handle "$name\t[$net getSigType]\t$rules"
}
close $handle
puts "spare_route: [llength $changed] start nets rerouted, $clock_nets of them clock nets"

file rename -force $::env(SPARE_OUTPUT_DB).part $::env(SPARE_OUTPUT_DB)

set report [open $out/spare_route.rpt w]
puts $report [format "%-28s %d" "tie nets routed" [llength $tie_nets]]
puts $report [format "%-28s %s" "global route overflow" $overflow]
puts $report [format "%-28s %d" "start nets rerouted" [llength $changed]]
puts $report [format "%-28s %d" "clock nets among them" $clock_nets]
puts $report [format "%-28s %d" "router markers" $markers]
close $report
