# Metal spacing under 18 nm at short edges, on the routing layers M1 to M3.
#
# The kit's rules give M1 to M3 four spacings by the lengths of the two
# facing edges: 18 nm when both are over 36 nm (S.1), 25 nm when one is
# (S.2), and 27 and 31 nm between shorter edges (S.3, S.4-5). The flow's deck
# drops every S.1 marker that touches an edge under 36 nm, and every S.2
# marker that touches one of 36 nm or more, so a gap under 18 nm between a
# long edge and a short one, or one that ends at a line end, is reported by
# none of its rules. This rule reports each gap under 18 nm that the deck's
# S.1 leaves out: the smallest spacing of all four, so every marker is a
# violation whatever the edges' lengths.
#
# Run by sign-off as an own deck (source and report as it gives them), or
# alone: klayout -b -r rules/short_edge_space.drc -rd input=GDS -rd top_cell=TOP
#   -rd report=OUT.lyrdb

$top_cell = nil if $top_cell == ""
source($input, $top_cell)
report("Metal spacing under 18 nm at short edges", $report)

deep
threads(($threads || "4").to_i)

[[19, "M1"], [20, "M2"], [30, "M3"]].each do |layer, name|
  metal = input(layer, 0)
  short = metal.edges.with_length(0..36.nm)
  metal.space(18.nm).polygons.interacting(short)
       .output("#{name}.S.1.short", "#{name} edges under 18 nm apart where an edge under 36 nm takes part")
end
