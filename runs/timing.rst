Placed timing
=============

These excerpts are from run 8 (``build/<level>/reports/place_*.rpt``), at the slow corner with ideal clocks and placement parasitics. The trial global route's figures follow each level.

Slice
-----

The worst path runs from ``rst_n`` on the south edge to the ``mask_valid`` register, which sits near the north edge for its own output budget::

    mask_valid$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  928.08  925.26    2.82 (MET)
    scan_out[3] (output)                  250.00  213.39   36.61 (MET)
    access_read$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  940.78  891.55   49.22 (MET)

The mask ports keep 251.3 ps for the tree's insertion. The history read path has over 600 ps to spare, because each read-data bit is registered next to its SRAM pin. After the trial route the worst slack is +7.1 ps, on the same path.

Corrector
---------

The worst path ends at a scan output, which a chain's last flop drives through two buffers against 720 ps of output delay::

    scan_out[1] (output)                  250.00  245.79    4.21 (MET)
    g_slice[3].valid_copy$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  926.36  891.97   34.40 (MET)
    g_slice[2].valid_copy$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  926.37  891.96   34.41 (MET)

After the trial route the worst slack is +2.0 ps, on the same path.

Top
---

The register that captures ``arr_shift_req`` is fixed in the middle channel beside its pin, so its path is one input buffer long. It still fails, and no layout can meet it::

                         1100.0 1100.0 ^ input external delay
         1    0.9   11.9    1.5 1101.5 ^ arr_shift_req (in)
         1    0.6    7.7   15.2 1116.7 ^ input2167/Y (BUFx3_ASAP7_75t_SL)
    u_step_sequencer.request_sample$_DFF_P_/D (SDFHx2_ASAP7_75t_L)  940.91 1116.74 -175.83 (VIOLATED)

The SDC gives the request 1,100 ps of input delay against ``clk`` and times it as a single-cycle path, so the data arrive 100 ps after the edge that is to capture them. The request is launched by the array's clock 450 ps after ours and has 650 ps of output delay there, so it can only be captured at the second edge. The constraint needs a two-cycle setup relation from that port, with hold kept at the first edge, and its written reason. The next worst top path has 109.5 ps to spare::

    u_gearbox.chunk_data[153]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)  946.03  836.53  109.51 (MET)

After the trial route the request path reads -176.2 ps and the next worst +30.4 ps, from the gearbox to the corrector's pixel pins.

The top is timed with the partitions' views from their placed databases, written without driving cells, one corner a session. Those views carry ideal clocks, so the paths inside the partitions and their clock insertion are not in the top's figures.
