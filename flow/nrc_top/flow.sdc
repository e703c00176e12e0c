# Top constraints for the flow

# Leave the scan and test pins free, so that timing repair also sees the shift paths
set ::nrc_test_pins_free 1
source $::env(NRC_ROOT)/constraints/nrc_top.func.sdc

# The scan enable and the test mode reach every flop of the die, and at the core period their
# buffer trees alone take several cycles. The flow leaves their setup out here and repairs only
# their hold. Sign-off times both in the shift mode at 10 ns, for setup and hold. This
# exception is the flow's alone; no sign-off mode carries it.
set_false_path -setup -from [get_ports {scan_en test_mode}]
