{
 "summary": {"changed_registers": 1, "new_registers": 0, "cone_cells": 0},
 "registers": [
  {"name": "u_ring.node.spare[0]$_DFF_PN0_", "kind": "changed", "master": "sg13g2_dfrbpq_1", "pins": {"D": "n1"}}
 ],
 "cells": [],
 "nets": {
  "n1": {"kind": "register", "instance": "u_ring.node.adapt$_DFFE_PN1P_", "pin": "Q"}
 }
}
