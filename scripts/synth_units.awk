# ============================================================================
# synth_units.awk
# Cells, flops and area by unit from a hierarchical stat
# ============================================================================

/^=== design hierarchy ===/ {
  unit = ""
  next
}

/^=== / {
  unit = $2
  sub(/\$.*/, "", unit)
  next
}

unit != "" && / cells$/ {
  cells[unit] += $1
  area[unit]  += $2
}

unit != "" && /DFFHQN/ {
  flops[unit] += $1
}

END {
  printf "%-16s %8s %8s %10s\n", "unit", "cells", "flops", "area_um2"
  for (name in cells) {
    total_cells += cells[name]
    total_flops += flops[name]
    total_area  += area[name]
    printf "%-16s %8d %8d %10.1f\n", name, cells[name], flops[name], area[name] | "sort"
  }
  close("sort")
  printf "%-16s %8d %8d %10.1f\n", "total", total_cells, total_flops, total_area
}
