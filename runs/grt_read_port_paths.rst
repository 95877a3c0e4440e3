Global routing: the tag macros' read port
=========================================

With the prefix adders kept (run record synth_abc_dc2.rst), the design placed with +1.02 ns
of setup slack and came out of the tree stage at +0.71 ns. Global routing ended at -0.425 ns,
with one endpoint failing and the next four close, every one an input of port 1 of a tag
macro::

    u_tag_table.g_entry_word[0].u_tag_sram.u_macro/csb1     -0.425
    u_tag_table.u_word3_sram.u_macro/csb1                   +0.025
    u_tag_table.u_word3_sram.u_macro/addr1[8]               +0.091
    u_tag_table.g_entry_word[2].u_tag_sram.u_macro/csb1     +0.171
    u_tag_table.g_entry_word[1].u_tag_sram.u_macro/csb1     +0.376

Repair could not move the worst of them. The path starts at the intake register by the
inner corner and crosses the die three times, with 14 wire buffers of about 0.3 ns each.
Cell locations from the global-route database (um):

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - x
     - y
   * - ``_48742_`` (nand3_4)
     - completion decode, by the intake register
     - 1,887
     - 824
   * - ``_48956_`` (mux2i_4)
     - index bit, selected by the completion decode
     - 855
     - 944
   * - ``_49064_`` (xor2_2)
     - compare with the write-back index (hit on W)
     - 1,890
     - 503
   * - ``_51463_`` (clkinv_1)
     - read enable, at the pin of T0
     - 1,100
     - 1,439

The read enable waited for the compare with W's index, so that no entry was read on the
edge that W writes it. The index bit, and the side bit of ``addr1``, were pulled toward the
requester ID registers at the left edge. Two RTL changes remove both trips. Port 1 now
reads for every accepted header, as the plan states, since W2's forwarding replaces a read
that meets W's write. The side compare now uses copies of the configured requester IDs
registered in the intake unit.

.. list-table::
   :header-rows: 1

   * - Figure, commit a571608
     - 9_place
     - 10_cts
     - 11_global_route
   * - Setup WNS, ss_100C_1v60 (ns)
     - +1.020
     - +0.712
     - -0.425
   * - Setup TNS, ss_100C_1v60 (ns)
     - 0.000
     - 0.000
     - -0.425
   * - Hold WNS, ff_n40C_1v95 (ns)
     - not run
     - +0.091
     - +0.085
   * - Overflow
     - not run
     - not run
     - 0

The run stopped after global routing. Its layer usage was 26% on met1, 25% on met2, 18%
on met3 and 14% on met4, and the design area 2,483,625 um2.
