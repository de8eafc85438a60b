# ----------------------------------------------------------------------------
# stage_margins.tcl : setup margins of placement, clock tree and route
# ----------------------------------------------------------------------------

# ============================================================================
# Margins
# ============================================================================
# Setup slack in ps at SS that an endpoint must keep at each stage. The top
# sets all three, through the long wires of its bands and strip: the worst
# losses of its 1,000 worst endpoints, less the tolerance, were 232.5, 175.6
# and 122.8 ps on top-final-16 and 222.8, 168.0 and 117.3 ps with the routed
# changes of the ECO stage, rounded up here to 5 ps.
set place_margin         235
set cts_margin           180
set route_margin         125

# ============================================================================
# Extraction
# ============================================================================
# Slack below zero that an endpoint may reach after extraction
set extraction_tolerance 10

# Endpoints of lowest slack at a stage whose loss after it the margin covers
set critical_endpoints   1000
