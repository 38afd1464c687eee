# Takes 10 ps off the worst hold slack of a path from an input port in a
# sign-off timing table (sta.tsv), and leaves every other line as it is.
BEGIN { FS = OFS = "\t" }
{ line[NR] = $0 }
$1 == "slack" && $2 == "min" && $7 !~ /\// && (worst == "" || $5 + 0 < worst) { worst = $5 + 0; at = NR }
END {
  for (n = 1; n <= NR; n++) {
    if (n == at) {
      split(line[n], field, "\t")
      field[5] = sprintf("%.6f", field[5] - 0.010)
      out = field[1]
      for (i = 2; i <= length(field); i++) out = out "\t" field[i]
      print out
    } else {
      print line[n]
    }
  }
}
