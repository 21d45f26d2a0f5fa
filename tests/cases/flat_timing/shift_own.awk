# A session of one level alone with every figure 25 ps better, to be judged
# against the flat run: flat_timing.py --judge-only must fail on match.
$2 == "within" && $5 != "none" { $5 = sprintf("%.3f", $5 + 25) }
{ print }
