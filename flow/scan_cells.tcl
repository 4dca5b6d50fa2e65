# Scan twin of each flop master that synthesis may leave

proc scan_twin {master_name} {
    if {[regsub {^DFFHQNx(\d)_} $master_name {SDFHx\1_} twin]} { return $twin }
    if {[regsub {^DFFLQNx(\d)_} $master_name {SDFLx\1_} twin]} { return $twin }
    return ""
}
