# Hold scan_en at 1 in a bank's shift hand-off SDC, as the constraints once did, so that no path starts at it
$a\
set_case_analysis 1 [get_ports {scan_en}]
