# ROUTING RESOURCES
# In the first routed pass, M2 end-of-line keep-outs at cell pins were 11,154
# of the 30,660 markers after the router's first iteration, and the first
# three iterations took 2.5 hours. Global routing therefore leaves half of M2
# free, which moves wires to M3 and above, where 70% or more is unused.
set_global_routing_layer_adjustment M2 0.5

# SLEW AND CAPACITANCE MARGINS
# The flow's repair after global routing aims 20% inside the slew and
# capacitance limits. Without a margin, the third full pass's routed wires
# left 43 to 50 pins per corner over the 320 ps slew limit (a select net of
# about 120 loads at up to 360 ps, scan hops from spare flops at up to
# 409 ps), which global-route estimates had put inside it.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# PORT HOLD MARGIN
# Global-route repair sees every minimum input delay lowered by
# ::port_hold_margin (flow/port_hold.tcl), and the delays are put back as
# soon as it returns, before the stage writes its SDC. The flow's repair
# procedure is wrapped here, since this step's script calls it after this
# file is read.
source [file join [file dirname [file normalize [info script]]] port_hold.tcl]
if {[info commands flow_repair_timing_helper] eq ""} {
  rename repair_timing_helper flow_repair_timing_helper
  proc repair_timing_helper {args} {
    set saved [port_hold_tighten]
    flow_repair_timing_helper {*}$args
    port_hold_restore $saved
  }
}

# SECOND HOLD ROUND
# After the flow's repair has been legalized, flow/grt_post.tcl repairs hold
# once more and legalizes only what it adds. The hook is named here rather
# than in the flow's configuration, which is an input of synthesis.
set ::env(POST_GLOBAL_ROUTE_TCL) [file join [file dirname [file normalize [info script]]] grt_post.tcl]

# HIGH-FANOUT NETS
# Split before global routing (flow/grt_fanout.tcl).
source [file join [file dirname [file normalize [info script]]] grt_fanout.tcl]
