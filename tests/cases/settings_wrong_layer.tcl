source flow/settings.tcl

# signals allowed onto M8, which is kept for power
set signal_layers M2-M8
