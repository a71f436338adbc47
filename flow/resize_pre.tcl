# Placement repair preparation
source [file join [file dirname [info script]] design_rules.tcl]
