Timing reports
==============

``make release`` made the timing reports of both revisions (``make
timing-reports``, ``make eco-timing-reports``) in the release 1.0.1 run
(commit a37a554, from an empty ``build/``; ``runs/signoff.rst``), on the
run's final databases and the views' parasitics, one session a corner and
mode (``flow/scripts/timing_report.tcl``). Each mode is timed as its SDC
states, with ``scan_en`` and ``scan_mode`` held by its case analysis. The
sessions read run-time copies of the corner's sequential libraries without
the condition on the ICG's clock arc, ``(ENA) + (!ENA * SE)``, with which
OpenSTA passes no clock edge through a gate whose ``SE`` is held at 1; the
copies are written under the reports' folder and are not committed. The
full reports are under ``build/views/timing`` and
``build/eco/views/timing``.

``make timing-summary`` (``flow/scripts/timing_summary.py``), run at commit
dfe384b on the run's build folder, tabulated them and compared every
figure with the run's sign-off (``build/signoff/pnm/report.json``,
``build/signoff/pnm_eco/report.json``). Slack in ps:

.. list-table::
   :header-rows: 1

   * - Revision, mode
     - Setup SS / TT / FF
     - Hold SS / TT / FF
     - Failing endpoints
   * - ``pnm``, func
     - +2.9 / +195.9 / +272.9
     - +18.2 / +11.5 / +5.2
     - 0
   * - ``pnm``, shift
     - +2,448.7 / +2,598.3 / +2,680.2
     - +18.2 / +11.5 / +5.2
     - 0
   * - ``pnm_eco``, func
     - +2.9 / +78.9 / +119.9
     - +19.6 / +11.5 / +5.2
     - 0
   * - ``pnm_eco``, shift
     - +2,448.7 / +2,598.3 / +2,649.4
     - +19.6 / +11.5 / +5.2
     - 0

::

   TIMING SUMMARY PASS: all 24 figures equal the sign-off's within 0.05 ps

Release 1.0's shift reports left ``scan_mode`` free, so their shift figures
differed from the sign-off's: setup +2,338.3 / +2,485.6 / +2,571.1 ps and
hold +4.8 / +6.9 / +5.2 ps for ``pnm`` at SS / TT / FF, against the
sign-off's +2,448.7 / +2,598.3 / +2,680.2 and +18.2 / +11.5 / +5.2. On those
reports ``make timing-summary`` fails: their headers do not state the case
analysis as held, and on copies with that line edited it reports 10 of the
24 figures as differing, all in shift mode. Total negative slack is 0 in
every report of this run.

Worst ``clk_core`` setup endpoints of ``pnm_eco`` at SS, func::

   u_fft.u_twiddle1.u_multiply.s1_bs_high[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1348.4 1345.5    2.9 (MET)
   u_acc.u_datapath.bank_write_data[31]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1304.3 1300.6    3.7 (MET)
   _140732__clone_2/ENA (ICGx4_ASAP7_75t_L) 1207.9 1198.9    9.1 (MET)
   u_acc.u_datapath.bank_write_data[63]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1304.7 1293.8   10.9 (MET)
   u_fft.u_twiddle2.u_multiply.s1_ac_low[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1334.9 1323.5   11.3 (MET)

The third is ``result_ready`` to a clock gate of the result slice, the
revision's thinnest port margin (+9.1 ps here, +9.0 ps on the ECO stage's
own extraction); the result outputs come next, at +11.6 ps
(``result_data[123]``, sixth in the list). At TT the revision's worst paths
are the result outputs at their 50% budget::

   result_data[123] (output)             809.5  730.6   78.9 (MET)
   result_data[91] (output)              809.5  724.7   84.8 (MET)
   result_data[21] (output)              809.5  724.7   84.9 (MET)

Worst hold endpoints of ``pnm`` at SS, shift (the mode as signed off)::

   u_fft.u_stage8.g_shift.line[0][136]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  508.7  527.0   18.2 (MET)
   u_fft.u_rotate1.s2_im_low[6]$_SDFFCE_PN0P_/SI (SDFHx1_ASAP7_75t_SL)  434.6  454.4   19.8 (MET)
   u_fft.u_twiddle2.u_multiply.s2_re_low[9]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_SL)  431.8  451.7   19.9 (MET)
