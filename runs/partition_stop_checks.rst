Partition, checks that stop the flow
====================================

The partition's flow through global placement stops on four faults. Each was
shown once on the full partition RTL, with one throw-away edit to a copy of
its synthesis results, constraints or grid script, outside the repository.

.. list-table::
   :header-rows: 1

   * - fault
     - edit
     - stage and hook
     - message
   * - constraint that matches nothing
     - ``set_false_path -from [get_ports demod_clock]`` added to the constraints
     - synthesis database, ``post_synth.tcl``
     - ``[WARNING STA-0366] port 'demod_clock' not found.`` then
       ``[ERROR FLW-0913] 2 warnings in the constraints``
   * - unconstrained endpoint
     - both ``set_output_delay`` lines for the ``frm_`` and ``cfg_`` outputs removed
     - floorplan, ``post_floorplan.tcl``
     - ``[ERROR FLW-0911] timing setup is incomplete at 100 pins``
   * - illegal macro
     - key store moved to (700, 1100) in the generated floorplan
     - floorplan, ``post_floorplan.tcl``
     - ``illegal macro: u_bpi_decrypt/u_key_store/u_macro overlaps u_channel_buffer/u_macro``
       then ``[ERROR FLW-0910] 1 illegal macro placements``
   * - unconnected supply
     - the ``VDDARRAY!`` connection removed from the grid script
     - power grid, ``post_pdn.tcl``
     - ``unconnected supply: u_channel_buffer/u_macro/VDDARRAY!`` then
       ``[ERROR FLW-0912] 2 unconnected supply pins or grids``

The constraint check reads the raw constraints once more in a session of its
own, because the flow keeps only the rewritten file after synthesis, from
which an unmatched pattern has already vanished. The macro check runs again
after the macro placement step and the grid, so a later move is caught too.
The supply check also runs ``check_power_grid`` on every supply net.
