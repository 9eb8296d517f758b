# Retired ECO route scripts

These scripts are not part of the build and no make target or CI step runs
them. They are the ECO route of commit f248b6a, which routed the ECO
stage's nets in a scratch database with every other net held as a special
net and spliced the result back into the repaired DEF:

- `eco_route_held.tcl`: the route with the held nets (in that commit,
  `flow/scripts/eco_route.tcl`).
- `def_routes.py`: the router's patches of the held nets, and the splice.
- `eco_merge.tcl`: the ECO database read back from the spliced DEF.

They run at commit f248b6a from its Makefile (`make eco`). On the layouts
of runs a34, a38 and a39 (`runs/a34_route.rst`, `runs/a37_layout.rst`,
sections 6 and 7) that route kept 544, 227 and 103 markers, nearly all in
the crossbar band, and the ECO route of the whole database in
`flow/scripts/eco_route.tcl` took its place.
