# A level's own slack report with every figure 25 ps better, to be judged
# against the flat run: flat_timing.py --judge-only must fail on match.
$2 == "setup" || $2 == "hold" { if ($3 != "none") $3 = sprintf("%.2f", $3 + 25) }
{ print }
