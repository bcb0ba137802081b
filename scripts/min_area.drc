# ============================================================================
# min_area.drc : minimum metal area of a whole GDS, Metal1 to Metal5
# ============================================================================

# KLayout DRC script. Applies the kit's minimum-area rules M1.d and Mn.d
# (values read from the kit's rule table, sg13g2_tech_default.json) to the
# merged drawn metal of the whole hierarchy, partitions and macros included,
# outside the seal ring, as the kit's maximal rule set does.
#
#   klayout -b -r scripts/min_area.drc -rd input=GDS -rd topcell=TOP
#           -rd rules=JSON -rd report=OUT.lyrdb -rd log=OUT.log -rd threads=N
#
# scripts/drc_markers.py reads the report and the log. The log says
# "completed" only at the end, so a run that stops leaves no pass behind.

require "json"

[$input, $topcell, $rules, $report, $log].each do |value|
  raise "min_area.drc: input, topcell, rules, report and log are required" if value.nil? || value.empty?
end
File.delete($log) if File.exist?($log)

table = JSON.parse(File.read($rules))["drc_rules"]
raise "min_area.drc: #{$rules} has no drc_rules/M1_d or Mn_d" unless table && table["M1_d"] && table["Mn_d"]

source($input, $topcell)
report("minimum metal area of #{$topcell}", $report)
deep
threads(($threads || "1").to_i)

seal = input(39, 0)
layers = [
  ["M1.d", 8, table["M1_d"]],
  ["M2.d", 10, table["Mn_d"]],
  ["M3.d", 30, table["Mn_d"]],
  ["M4.d", 50, table["Mn_d"]],
  ["M5.d", 67, table["Mn_d"]],
]

lines = []
layers.each do |rule, gds_layer, area|
  metal = input(gds_layer, 0)
  # A layer with no shape means a wrong or empty GDS, never a clean one.
  raise "min_area.drc: GDS layer #{gds_layer}/0 is empty in #{$input}" if metal.is_empty?
  small = metal.outside(seal).with_area(nil, area.to_f.um2)
  small.output(rule, "Min. metal area (um2) = #{area}")
  lines << "#{rule} #{gds_layer}/0 below #{area} um2: #{small.count}"
end

File.write($log, (lines + ["min_area completed"]).join("\n") + "\n")
