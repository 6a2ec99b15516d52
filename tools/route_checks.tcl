# Wiring check of the routed database, sourced by flow/finish.tcl
# It lists loops, vias beside their pins and faults on fixed wire, which the
# router's own count leaves out.
check_wiring
