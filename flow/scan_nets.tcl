# SCAN CONTROL NETS
# The flow times functional mode, where case analysis holds scan_en and test_mode low, so repair_design
# would see constant nets and leave thousands of SE pins on one driver. Lifting the case analysis for this
# step lets it buffer both nets for shift mode; their ports have no functional input delay to meet.
unset_case_analysis [get_ports {scan_en test_mode}]
