# expect: have a workload activity in
# every second pin loses its activity, as from a sign-off of another netlist
awk '!/^set "::so::activity\(/ || NR % 2' "$1" > "$2"
