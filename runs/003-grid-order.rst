Order of the power grids
========================

After the grid script started to read the partition's straps before it defined the
standard cell grid, the ``me_core`` grid failed its check:

::

    [WARNING PSM-0039] Unconnected instance u_mv1.u_macro/VDD! at location (2658.160um, 558.788um).
    [WARNING PSM-0039] Unconnected instance u_ref_full3.u_macro/VDDARRAY! at location (2707.655um, 86.960um).
    [ERROR PSM-0069] Check connectivity failed on VDD_ME.

The SRAM grid had been defined before the standard cell grid. Its connection from Metal5
to TopMetal1 then found no TopMetal1 straps, and no SRAM supply pin reached the grid.
The SRAM grid is now defined after the standard cell grid.

=====================================  ======  =====
figure                                 before  after
=====================================  ======  =====
unconnected SRAM supply pins           26      0
nets that pass check_power_grid        1 of 2  2 of 2
=====================================  ======  =====
