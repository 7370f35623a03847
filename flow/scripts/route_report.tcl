# Global route reports

estimate_parasitics -global_routing
report_clock_tree route
report_corner_slack route
