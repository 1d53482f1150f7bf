# The layout flow reads this file from the clock tree on. It leaves scan_en free, so that the shift paths into the
# scan inputs get hold repair along with the functional ones, and sign-off then checks each mode with its own file.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
