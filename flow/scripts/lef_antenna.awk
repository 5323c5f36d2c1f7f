# Gate area on a partition's input pins

# The abstract has no antenna values, so the router would leave long nets
# into the partition unprotected. Each input drives a port buffer inside;
# 0.06 um2 lies below the gate area of every such buffer and errs towards
# more diodes.
/^ *PIN / { pin = $2 }
/DIRECTION INPUT/ && pin !~ /^(VPWR|VGND|VDD|VSS)/ {
    print
    print "      ANTENNAGATEAREA 0.06 ;"
    inputs++
    next
}
{ print }
END {
    if (inputs == 0) exit 1
    printf "lef_antenna: %d input pins\n", inputs > "/dev/stderr"
}
