# Cell, macro and partition libraries of one corner, for the top's layout ECO
# ECO_BANK_LIB names the partition's Liberty view at that corner (the ECO partition's own).
source [file join [file dirname [info script]] .. common libraries.tcl]
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
if {![info exists ::env(ECO_BANK_LIB)] || ![file exists $::env(ECO_BANK_LIB)]} {
    error "eco_libraries: ECO_BANK_LIB names no partition view"
}
read_liberty $::env(ECO_BANK_LIB)
