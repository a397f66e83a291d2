# ==============================================================================
# lef_drop_metal4_obs.awk : bad abstract, no Metal4 obstruction
# ==============================================================================

$1 == "OBS" {
    obstructions = 1
}

obstructions && $1 == "LAYER" {
    dropping = ($2 == "Metal4")
}

obstructions && $1 == "END" {
    obstructions = 0
    dropping = 0
}

dropping && ($1 == "RECT" || $1 == "POLYGON") {
    dropped++
    next
}

{
    print
}

END {
    if (dropped == 0) {
        print "lef_drop_metal4_obs.awk: no Metal4 obstruction found" > "/dev/stderr"
        exit 1
    }
}
