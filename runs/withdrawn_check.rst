Withdrawn macro check on planted inputs
=======================================

The memory macro ``fakeram_256x128`` is withdrawn. ``scripts/kit_setup.sh``
leaves its LEF, Liberty and Verilog out of the run-time kit copy (the platform
has no GDS of it and no list that names it), and ``scripts/check_withdrawn.sh``
fails when a netlist, a database (DEF as text, ODB and GDS as bytes), a library
or a library list holds the name or reaches a file that does. It also fails on
a folder listing that names it, and on a path that it was asked to check but
could not find.

This run shows that the check fails on bad inputs. A scratch copy of the kit
was made with ``scripts/kit_setup.sh build/scratch_infra/withdrawn/kit/asap7``,
and the following were planted under ``build/scratch_infra/withdrawn``:

==============================  ================================================================
Planted file                    Fault
==============================  ================================================================
``kit/asap7/lef/``              a link to the platform's LEF of the macro
``flow/1_synth.v``              a netlist with an instance of the macro
``flow/3_place.def``            a DEF component of the macro
``flow/data_macro.lef``         the macro's LEF under a harmless name
``flow/macros.mk``              a list that names ``data_macro.lef`` (reached by content)
``flow/lef_files.txt``          a list that names the platform's LEF of the macro
``flow/write_db.tcl``           a script that reads ``data_macro.lef``
``flow/macros.odb``             a database written by OpenROAD after reading ``data_macro.lef``
``missing_folder``              a path that does not exist
==============================  ================================================================

Command, from the project root::

   scripts/check_withdrawn.sh build/scratch_infra/withdrawn/kit/asap7 \
       build/scratch_infra/withdrawn/flow build/scratch_infra/withdrawn/missing_folder

Lines from the output (exit status 1)::

   withdrawn: build/scratch_infra/withdrawn/kit/asap7/lef/fakeram_256x128.lef: listed
   withdrawn: build/scratch_infra/withdrawn/flow/1_synth.v:3:   fakeram_256x128 u_data (.clk(clk));
   withdrawn: build/scratch_infra/withdrawn/flow/3_place.def:4:   - u_data fakeram_256x128 + PLACED ( 0 0 ) N ;
   withdrawn: build/scratch_infra/withdrawn/flow/lef_files.txt:2: reaches /opt/orfs/flow/platforms/asap7/lef/fakeram_256x128.lef
   withdrawn: build/scratch_infra/withdrawn/flow/macros.mk:1: reaches /var/cache/l1d-build/scratch_infra/withdrawn/flow/data_macro.lef
   withdrawn: build/scratch_infra/withdrawn/flow/macros.odb: byte 112077: fakeram_256x128
   withdrawn: build/scratch_infra/withdrawn/flow/write_db.tcl:2: reaches /var/cache/l1d-build/scratch_infra/withdrawn/flow/data_macro.lef
   withdrawn: build/scratch_infra/withdrawn/missing_folder: missing, so it was not checked
   withdrawn: 195 files checked, 14 findings, 1 paths missing
   withdrawn: FAIL (fakeram_256x128 is named or reached, or a path could not be checked)

Every planted fault was reported. The same check on the project's kit copy
(``make check-withdrawn-kit``) passed:

=================================  =========  =========  ========  ======
Input                              Files      Findings   Missing   Result
=================================  =========  =========  ========  ======
Scratch copy with planted faults   195        14         1         FAIL
``build/kit/asap7``                187        0          0         PASS
=================================  =========  =========  ========  ======

What the check does not cover: log and report files are not read, a path that
a script builds from pieces at run time is not followed, and a list is only
followed where it names files ending in ``.lef``, ``.tlef``, ``.lib``,
``.lib.gz``, ``.gds``, ``.gds.gz``, ``.oas``, ``.v``, ``.sv`` or ``.db``.
Compressed ODB files were not tried.

Release run
-----------

``make check-withdrawn`` on the build of release 1.0 (the kit copy, the
partition of commit 8794cbd and run 14, the top that commit b072792 builds)
printed::

   withdrawn: 417 files checked, 0 findings, 0 paths missing
   withdrawn: PASS

The record of the check failing on planted faults above still stands: the
script has not changed since.
