# ==============================================================================
# lef_move_rx_i3.awk : bad abstract, rx_i[3] two tracks higher
# ==============================================================================

$1 == "PIN" && $2 == "rx_i[3]" {
    inside = 1
}

inside && $1 == "RECT" {
    $3 += 0.84
    $5 += 0.84
    moved++
}

$1 == "END" && $2 == "rx_i[3]" {
    inside = 0
}

{
    print
}

END {
    if (moved != 1) {
        print "lef_move_rx_i3.awk: " moved + 0 " shapes of rx_i[3] moved, expected 1" > "/dev/stderr"
        exit 1
    }
}
