# laypnr keeps no parasitics of a layout with a short or an open unless told
# to, and the routing check of the sign-off judges those
lappend extraction_options -allow_connection_faults
