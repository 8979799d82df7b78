# release 1.3 is a metal-only ECO of release 1.2's layout on its spare cells; release 1.2's layout is rebuilt from
# this checkout (make release-1.2-layout). Every cell keeps its master and place, the clock tree is untouched, and
# only the nets whose pins changed are routed again.
[frozen]
start = "build/flow/release-1.2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
