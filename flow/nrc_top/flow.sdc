# Top constraints for the flow

# Leave the scan and test pins free, so that timing repair also sees the shift paths
set ::nrc_test_pins_free 1
source $::env(NRC_ROOT)/constraints/nrc_top.func.sdc
