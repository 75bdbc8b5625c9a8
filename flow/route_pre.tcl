# Global routing capacity by layer. The south channels under the SRAM columns overflowed with 0.45 and
# 0.35 on met1 and met2, so those keep the stock 0.2, and the upper layers give up only 0.1.
source [file join $::env(RXFE_ROOT) flow tie_padding.tcl]
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.1
set_routing_layers -signal met1-met5 -clock met3-met5
