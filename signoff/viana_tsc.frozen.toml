# release 1.2 is a new implementation of release 1.1's RTL, with its power changes, at release 1.1's outline, pins
# and power grid; release 1.1's layout is rebuilt from this checkout (make release-1.1-layout). Placement and clock
# tree are new: the clock gates below the estimator's root stop between visits and the placement takes spare cells.
[frozen]
start = "build/flow/release-1.1/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
