# ----------------------------------------------------------------------------
# stage_margins.tcl : setup margins of placement, clock tree and route
# ----------------------------------------------------------------------------

# ============================================================================
# Margins
# ============================================================================
# Setup slack in ps at SS that an endpoint must keep at each stage. The top
# sets all three, through the long wires of its channels.
set place_margin         200
set cts_margin           175
set route_margin         85

# ============================================================================
# Extraction
# ============================================================================
# Slack below zero that an endpoint may reach after extraction
set extraction_tolerance 10

# Endpoints of lowest slack at a stage whose loss after it the margin covers
set critical_endpoints   1000
