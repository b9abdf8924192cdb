# Disk space and time of a whole run
# Sourced by the scripts/signoff_*.sh targets: space_check NAME GB before the first step, space_report at the end.

# sizes of each target's build folder with its release bars, from runs 19 to 29, in GB
# Release 1.6 has no whole run yet, and is given release 1.5's size.
declare -A RUN_SIZE_GB=([1066]=24 [1200]=16 [str8]=18 [spare]=20 [keybits]=22 [lp]=24 [wide]=24)
RUN_MARGIN_GB=5

# Stop before the first step when the build folder's file system cannot hold the target.
# A target's earlier stages may already stand in build/, so what it holds counts towards the size.
space_check() {
    local target=$1
    local need=${RUN_SIZE_GB[$target]:?no size for $target}
    mkdir -p build/
    local held free
    held=$(du -s -BG build/ | cut -f1 | tr -dc 0-9)
    free=$(df --output=avail -BG build/ | tail -n 1 | tr -dc 0-9)
    RUN_STARTED=$(date +%s)
    RUN_TARGET=$target
    echo "disk: $free GB free, the build folder holds $held GB; signoff-$target needs about $need GB and $RUN_MARGIN_GB GB of margin"
    if (( free + held < need + RUN_MARGIN_GB )); then
        echo "disk: STOP signoff-$target would fill the disk ($free GB free, $held GB held, $(( need + RUN_MARGIN_GB )) GB needed); free space and start again"
        exit 1
    fi
}

# Print the build folder's size and the time taken.
space_report() {
    local size free
    size=$(du -s -BG build/ | cut -f1 | tr -dc 0-9)
    free=$(df --output=avail -BG build/ | tail -n 1 | tr -dc 0-9)
    echo "disk: signoff-$RUN_TARGET took $(( ($(date +%s) - RUN_STARTED + 30) / 60 )) minutes, the build folder holds $size GB, $free GB free"
}
