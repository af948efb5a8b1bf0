First synthesis
===============

The first synthesis of the full design, with every unit at its size and DEPTH 16, through ORFS with the area script of ABC and the platform's adder map.

::

    === design hierarchy ===
        45055 2.14E+06 ckd_top
   Chip area for top module '\ckd_top': 2136570.694000
     of which used for sequential elements: 291081.670400 (13.62%)

- 45,055 cells against the planned 35,000, and against the locked ceiling of 1.5 x 70,000 logic cells.
- The seven SRAMs are 1.616 mm2 of the 2.137 mm2, so the standard cells take 0.520 mm2, a fifth more than the 0.42 mm2 of the plan.
- The read return is twice its estimate (4,000 cells), because the four 277-bit return buffer entries, the output register and the 16-entry tag queue are all flops. The lanes are 1,870 cells each at DEPTH 16 against 1,550 planned.

DEPTH is not chosen from the cell count. The plan derives a least safe depth of 16 groups, and 16 is the only power of two from 4 to 16 that covers it.
