A second repair pass at the SRAM pins
=====================================

After one ``repair_design`` pass on the global placement and legalization, the placed
``me_core`` still broke the SRAMs' input slew limit of 0.60 ns:

::

    Pin                                    Limit    Slew   Slack
    u_ref_half1.u_macro/B_BIST_ADDR[6]      0.60    1.86   -1.27 (VIOLATED)

The BIST controller drives each address bit to eight macros in the west column and the
south row through one ``sg13g2_buf_1``, 0.22 pF of wire and pins. The first pass sizes
its trees on unlegalized positions, and legalization moves their buffers. A second
pass on the legal positions, followed by incremental legalization, repairs them.

==========================  ==========  ==========
figure (same database)      one pass    two passes
==========================  ==========  ==========
max slew violations         683         0
max fanout violations       4           2
buffers inserted            9,794       9,995
==========================  ==========  ==========

Two nets still drive 16 loads from one repair buffer (``load_slew3028``,
``wire3023``). They are left to timing repair after the clock tree.
