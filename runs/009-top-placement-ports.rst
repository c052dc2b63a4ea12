.. ============================================================================
.. 009-top-placement-ports.rst  Top placement with its port registers in place
.. ============================================================================

=============================================
009 Top placement with the port registers set
=============================================

The RTL of commit 5e4e3df (egress port with four registers on
``egress_ready``, one network command register for each tile) was
synthesised and placed on the tile's placed views, with
``flow/dwf_top/port_registers.tcl`` after global placement. The hook moved
the ``seq_done`` register and the cells between it and its pin:

::

    [INFO FLW-0953] port_registers: seq_done$_SDFF_PN0_, place23238, _26350_,
      place22739, place22738, place22737, wire2063 moved beside seq_done

The placement report (``report_place.log``) gave:

::

    Cells             35334 (taps 19590, macros 33)
    Flip-flops        8795
    SLVT share        6.0%
    worst slack max -43.2
    tns max -62.7
       -43.2  seq_stall -> u_scheduler.stall_sample$_SDFF_PN0_/D
       -19.5  u_egress_port.egress_data[47]$_DFF_P_/QN -> egress_data[47]
         8.9  u_core_reset_sync.u_sync.data_out$_DFF_P_/QN -> seq_done$_SDFF_PN0_/D

The table below follows the top's worst path through the changes of runs
006 to 009, all on the tile's placed views.

================================== ======== ========= ============================
Run                                WNS (ps) TNS (ps)  Worst path
================================== ======== ========= ============================
006, RTL of cc3bcd7                -177.0   -1,247    ``seq_done`` from the band
007, output register, egress port  -243.1   -2,309    ``seq_done`` register in band
009a, register moved alone         -786.8   -1,107    its output inverter in band
009a, same run                     -93.5    -         network command to two tiles
009, register and its buffers      -43.2    -62.7     ``seq_stall`` input
================================== ======== ========= ============================

In run 009a only the register was moved: its output inverter stayed in the
band, so the wire crossed the die twice. The walk that finds the cells on
the way to the pin first stopped at the register's output net, which also
feeds the next scan input. The same run showed the network's command
registers merged across tiles 3 and 7.

The picture is ``doc/images/dwf_top_place.png``. Placement used the tile's
placed views, so the top's timing at the tiles' pins is an estimate.
