# scan enable
# The functional constraints hold scan_en at 0, so repair would leave its 16,000 loads on one net,
# and repair after global routing then stalled on it. It is freed here so that it gets a buffer tree.
unset_case_analysis [get_ports scan_en]
