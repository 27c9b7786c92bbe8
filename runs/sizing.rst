.. ----------------------------------------------------------------------------
.. sizing.rst
.. First synthesis and the choice of header width
.. ----------------------------------------------------------------------------

=====================================
Run record: first synthesis and width
=====================================

The first synthesis of the full RTL counted cells at two header widths to set
``HEADER_COLUMNS``, which must lie from 96 to 160 in steps of 8 and come
nearest 50,000 cells. Both runs used the flow's synthesis settings (SS
libraries, LVT and SLVT, no stock adder map) on the same RTL, with the width
given on the command line::

    make synth FLOW_WORK=build/size_96  HEADER_COLUMNS=96  FLOW_THREADS=2
    make synth FLOW_WORK=build/size_128 HEADER_COLUMNS=128 FLOW_THREADS=2

The lines below are from each run's ``synth_stat.txt``.

.. code-block:: text

   96 columns:   58659 1.67E+04 cells
                 10960  3.2E+03   DFFHQNx1_ASAP7_75t_L
                    12 8.26E+03   fakeram_256x64
                 Chip area for module '\ruse_ish': 16694.452060
   128 columns:  72721 2.09E+04 cells
                 Chip area for module '\ruse_ish': 20922.896400

Each step of eight columns costs about 3,500 cells, most of them in the
crossbar's 160:1 selects and the buffers that ABC adds on the metadata
fan-out. At 96 columns the block is 8,659 cells over the estimate, and at
128 columns 22,721 over. The count at 96 columns includes about 6,800
buffers from ABC's delay mapping.

The width taken from these counts is 96 columns, with 12 field-map SRAMs
and 14 SRAMs in all. The implementation plan gives the reasons in its
section 7 (Size).

Not done here: a synthesis tuned for area. The count is the flow's as it
stands, and placement repair will add buffers on top of it.
