# -----------------------------------------------------------------------------
# strip_routes.awk : routed DEF without its signal wiring
# -----------------------------------------------------------------------------

# The floorplan check reads placed DEFs, whose NETS records hold only pins.
# Route statements are dropped and each record keeps its closing semicolon.

/^NETS / { nets = 1 }
/^END NETS/ { nets = 0 }
nets && /^ *(\+ ROUTED|NEW) / {
    if ($0 ~ /; *$/)
        print "  ;"
    next
}
{ print }
