# Written by scripts/eco_frozen.py from build/sbr_top_eco1/reports/eco1.txt (make eco1-frozen) once the
# ECO has run; until then no exception is listed.
[frozen]
except = []
