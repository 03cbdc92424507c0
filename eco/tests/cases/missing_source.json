{
 "summary": {"changed_registers": 1, "new_registers": 0, "cone_cells": 1},
 "registers": [
  {"name": "u_ring.node.adapt$_DFFE_PN1P_", "kind": "changed", "master": "sg13g2_dfrbpq_1", "pins": {"D": "n3"}}
 ],
 "cells": [
  {"name": "_000001_", "master": "sg13g2_nand2_1", "pins": {"A": "n1", "B": "n2", "Y": "n3"}}
 ],
 "nets": {
  "n1": {"kind": "register", "instance": "u_ring.node.adapt$_DFFE_PN1P_", "pin": "Q"},
  "n2": {"kind": "register", "instance": "u_ring.node.spare[1]$_DFF_PN0_", "pin": "Q"},
  "n3": {"kind": "cell", "cell": "_000001_", "pin": "Y"}
 }
}
