Framed tracking in the model, before and after the window and the gate
======================================================================

The framed tracking requirement (specification, Framed tracking) was first run on the
release 1.1 design in the model, where it fails as design review S10 predicts. The
L taps that straddle a preamble's start pair it with the data before it, so every
peak's error carries data, and no two-bit code can zero a tap. The case stays in the
patched copy's model tests as an expected failure
(FramedTracking.test_release_1_1_loses_framed_traffic), and the requirement stood in
signoff/pending under the key framed_tracking from commit 3112222 until the patched RTL
passed ``make check-tracking`` (commit 8f1749e).

Traffic: beam 2 at 20 kHz with a -718 Hz/s ramp, the preamble at amplitude 800 once
every 1,024 beam samples, random QPSK data on the preamble's four points between, the
back-to-back run's noise, L 64, SHIFT 18, THRESHOLD 0xFF, REPORT_DIV 1. The window and
the gate use FRAMED set, FRAME_LEN 1,024, GATE 2 and LOOP_GAIN 0x0005. Settling is 1.3
million cycles and the window 4.2 million (3.0 and 5.5 million at L 16).

Results
-------

We called ``track_framed`` of the patched copy's test_model.py once for each row below,
with the model of release 1.2 (unchanged since d81d16e). The limits are a mean
rate within 150 Hz/s of -718 Hz/s, every freq within 2 LSB and at least 70 LOOP records.

=============================  ====  =======  ==========  =========  ===================
Run                            Seed  Records  Mean rate   Worst      Data hit 19,710
                                              (Hz/s)      freq (LSB)
=============================  ====  =======  ==========  =========  ===================
Release 1.1 (FRAMED clear,     0     249      -4,683.9    145        none
FRAME_LEN 0)
Window and gate                0     256      -687.1      1          none
Window and gate                6     256      -825.8      2          kept out by the gate
Window, gate off (FRAME_LEN 0) 6     257      -820.7      5          taken by the loop
Window and gate, L 16          0     335      -790.7      2          none
=============================  ====  =======  ==========  =========  ===================

::

    release_1_1: 249 LOOP records in the window, mean rate -4683.9 Hz/s, worst freq error 145 LSB, data hits [], 134 s
    gate_off_seed6: 257 LOOP records in the window, mean rate -820.7 Hz/s, worst freq error 5 LSB, data hits [(19710, True)], 113 s
    window_gate_seed6: 256 LOOP records in the window, mean rate -825.8 Hz/s, worst freq error 2 LSB, data hits [(19710, False)], 109 s

Release 1.1 misses both the rate and the frequency. With the window alone the loop
tracks until a data correlation of the selected beam crosses the threshold: at seed 6
the one at index 19,710 is taken and freq moves 5 LSB off (design review F1). With the
gate on the same run holds. The pending row quoted a window mean of -29.5 kHz/s for the
release 1.1 case, from the model's first, shorter settling time and window. The figure
above is from the final ones.

The 16-seed runs that set the settling time and the window are those of the model tests
(FramedTracking, seeds 0 to 15) and of the specification. They were not repeated here.
The RTL's figures are those of ``make check-tracking`` in the closing runs (close_5:
256 records, -695.2 Hz/s, worst 1.78 LSB).
