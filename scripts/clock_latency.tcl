# ============================================================================
# clock_latency.tcl : clock arrival at every sink, slow and fast
# ============================================================================

# Each sink prints as: LATENCY corner clock register|macro pin seconds

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner code} {slow SS fast FF} {
    foreach vt {L R SL} {
        foreach name [list AO_${vt}VT_${code}_nldm_211120.lib.gz INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
                          OA_${vt}VT_${code}_nldm_211120.lib.gz SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz \
                          SEQ_${vt}VT_${code}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$name
        }
    }
    foreach macro {fakeram7_128x64 fakeregfile_128x64} {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

if {[info exists ::env(CHECK_DEF)]} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_ODB)
}

# The SDC may not source the arrival procedures, which this script needs.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(CHECK_SPEF_SLOW)]} {
    read_spef -corner slow $::env(CHECK_SPEF_SLOW)
    read_spef -corner fast $::env(CHECK_SPEF_FAST)
    puts "PARASITICS spef"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS placement"
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Registers, by the same measure as the port budgets
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        dict for {corner seconds} $corners {
            puts "LATENCY $corner $clock register $name $seconds"
        }
    }
}

# Macro clock pins
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk wclk rclk}} continue
        set pin [get_pins -quiet "[$inst getName]/$pin_name"]
        if {$pin eq ""} continue
        set vertex [lindex [$pin vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
            dict for {corner seconds} $corners {
                puts "LATENCY $corner $clock macro [sta::get_full_name $pin] $seconds"
            }
        }
    }
}
puts "LATENCY_END"
