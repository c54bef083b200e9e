# Metal spacing by edge length and metal bends, over the whole layout
#
# The sign-off command runs this as an own deck with input, top_cell and
# report. make check-metal-shapes adds summary (a file of marker counts, one
# line per rule, then END) and threads, and it passes absolute paths, since
# KLayout places relative ones beside the input.

$top_cell ? source($input, $top_cell) : source($input)
report("metal shapes", $report)
deep
threads(($threads || "4").to_i)

# Rules that the flow's stock block breaks too
# make metal-shapes-stock builds that block and fails unless its classes are
# exactly these. The sign-off deck leaves them out and the summary counts them.
STOCK_RULES = %w[M1.S.2 M1.S.4 M1.S.5 M3.S.2]
measure_stock = !$summary.nil?

counts = []

# Spacing of M1 to M3
# The design rule manual sorts each pair of facing edges by the length of
# both edges, so the edges are split into three classes and each rule checks
# the pairs of its classes alone, with the projection metric.
[["M1", 19], ["M2", 20], ["M3", 30]].each do |name, number|
  edges = input(number, 0).merged.edges
  long = edges.with_length(36.nm + 1.dbu, nil)
  middle = edges.with_length(24.nm, 36.nm + 1.dbu)
  short = edges.with_length(nil, 24.nm)

  [
    ["S.1", 18, -> { long.space(18.nm, projection) }],
    ["S.2", 25, -> { long.separation(middle + short, 25.nm, projection) }],
    ["S.3", 27, -> { middle.space(27.nm, projection) }],
    ["S.4", 31, -> { short.space(31.nm, projection) }],
    ["S.5", 31, -> { middle.separation(short, 31.nm, projection) }],
  ].each do |rule, limit, check|
    full = "#{name}.#{rule}"
    next if STOCK_RULES.include?(full) && !measure_stock
    pairs = check.call
    pairs.output(full, "#{full}: spacing of #{name} below #{limit} nm for its edge lengths")
    counts << [full, pairs.count]
  end
end

# Bends of M4 to M7
# These layers may not bend, so every merged shape must be a rectangle.
[["M4", 40], ["M5", 50], ["M6", 60], ["M7", 70]].each do |name, number|
  bends = input(number, 0).merged.non_rectangles
  bends.output("#{name}.AUX.3", "#{name}.AUX.3: #{name} may not bend")
  counts << ["#{name}.AUX.3", bends.count]
end

if $summary
  File.open($summary, "w") do |file|
    counts.each { |rule, count| file.puts("#{rule} #{count}#{STOCK_RULES.include?(rule) ? ' stock' : ''}") }
    file.puts("END")
  end
end
