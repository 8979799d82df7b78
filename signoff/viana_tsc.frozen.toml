# the full-size layout (release 2.0's plan, implemented again for release 3.1's RTL) is closed at the 1,100 MHz
# grade's period and drops into release 1.3's place in the parent's floorplan; release 1.3's layout is rebuilt from
# this checkout (make release-1.3-layout). Ports, pins, pin order and outline stay; placement, clock tree and every
# layer below the pins are new.
[frozen]
start = "build/flow/release-1.3/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
