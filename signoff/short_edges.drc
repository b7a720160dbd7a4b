source($input, $top_cell)
report("short edges", $report)
deep

# LIG, LISD, M1, M2 AND M3
# The design rule manual spaces two edges by the lengths of both. The kit's deck drops each
# marker that touches an edge of another length class, and a marker between two wire ends
# touches the wires' sides at its corners, so these rules sort the edges by length first and
# measure between the classes. The classes that stock blocks break too are left out (LIG S.4-5,
# M1 S.2, S.4 and S.5).
[
  [16, "LIG", %w[S.1 S.2 S.3]],
  [17, "LISD", %w[S.1 S.2 S.3-4]],
  [19, "M1", %w[S.1 S.3]],
  [20, "M2", %w[S.1 S.2 S.3 S.4 S.5]],
  [30, "M3", %w[S.1 S.2 S.3 S.4 S.5]],
].each do |number, name, rules|
  edges = input(number, 0).edges
  long = edges.with_length(36.nm + 1.dbu, nil)
  short = edges.with_length(0, 36.nm + 1.dbu)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  tiny = edges.with_length(0, 24.nm)
  checks = {
    "S.1" => [-> { long.space(18.nm, projection) }, "both edges over 36 nm : 18nm"],
    "S.2" => [-> { short.separation(long, 25.nm, projection) }, "one edge 36 nm or shorter, the other longer : 25nm"],
    "S.3" => [-> { middle.space(27.nm, projection) }, "both edges 24 to 36 nm : 27nm"],
    "S.3-4" => [-> { short.space(27.nm, projection) }, "both edges 36 nm or shorter : 27nm"],
    "S.4" => [-> { tiny.space(31.nm, projection) }, "both edges under 24 nm : 31nm"],
    "S.5" => [-> { middle.separation(tiny, 31.nm, projection) }, "one edge 24 to 36 nm, the other under 24 nm : 31nm"],
  }
  rules.each do |rule|
    check, text = checks[rule]
    check.call.output("#{name}.#{rule}", "#{name}.#{rule} : Min. spacing, #{text}")
  end
end

# M8 AND M9
# The deck drops S.2 markers the same way here.
[[80, "M8"], [90, "M9"]].each do |number, name|
  edges = input(number, 0).edges
  edges.with_length(0, 80.nm).separation(edges.with_length(80.nm, nil), 43.nm, projection)
    .output("#{name}.S.2", "#{name}.S.2 : Min. spacing, one edge under 80 nm, the other 80 nm or longer : 43nm")
end
