# After the outline: scan flops in before placement
source [file join $::env(RXFE_ROOT) flow scan.tcl]
