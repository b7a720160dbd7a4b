source($input, $top_cell)
report("short edges", $report)
deep

# M2 AND M3
# The design rule manual sets the gap between two edges by both edges' lengths. The kit's deck
# drops every marker that also touches an edge of the other length class, so it never reports a
# tip (36 nm or shorter) against a side, or a tip of 24 to 36 nm against a shorter one. M1 is left
# out, since the kit's own cells break its M1 rules.
[[20, "M2"], [30, "M3"]].each do |number, name|
  metal = input(number, 0)
  metal.space(25.nm, projection, whole_edges).with_length(0, 36.nm + 1.dbu).with_length(36.nm + 1.dbu, nil)
    .output("#{name}.S.2", "#{name}.S.2 : Min. tip-to-side spacing, one edge 36 nm or shorter and the other longer : 25nm")
  metal.space(31.nm, projection, whole_edges).with_length(24.nm, 36.nm + 1.dbu).with_length(0, 24.nm)
    .output("#{name}.S.5", "#{name}.S.5 : Min. tip-to-tip spacing, one edge of 24 to 36 nm and the other shorter : 31nm")
end

# M8 AND M9
[[80, "M8"], [90, "M9"]].each do |number, name|
  metal = input(number, 0)
  metal.space(43.nm, projection, whole_edges).with_length(0, 80.nm).with_length(80.nm, nil)
    .output("#{name}.S.2", "#{name}.S.2 : Min. tip-to-side spacing, one edge under 80 nm and the other 80 nm or longer : 43nm")
end
