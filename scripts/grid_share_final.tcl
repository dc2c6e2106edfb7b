# The measurement is the flow's own hook after the power grid, run here on a later database.
read_db $::env(GRID_ODB)
source [file join [file dirname [file normalize [info script]]] .. flow grid_share.tcl]
