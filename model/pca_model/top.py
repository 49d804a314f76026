# Whole-block model

from . import correlator
from . import result_out
from . import window_bank
from . import window_result
from .freq_fit import FreqFit
from .input import InputTracker
from .ref_store import RefStore
from .regs import Regs
from .stats import Stats


class Pca:
    """Transaction model of the block.

    Samples go in one clock at a time through beat(). Records come out in
    the order the block sends them, each as a tuple of 64-bit beats, once
    the pulse that makes them has ended. Register accesses are applied
    between beats, which stands for an access that completes well away
    from any pulse start or end that it could race.
    """

    def __init__(self, acc_count=8, reference=None):
        self.acc_count = acc_count
        self.reference = reference if reference is not None else RefStore()
        self.reset_clk()

    # Reset the sample domain, keeping the reference words
    def reset_clk(self):
        self.tracker = InputTracker(self.acc_count)
        self.stats = Stats()
        self.regs = Regs(stats=self.stats, reference=self.reference)
        self.fit = FreqFit()
        self.config_errors = 0
        self.marker_errors = 0
        self.pulse = None

    # Pass one clock of the sample stream
    def beat(self, tvalid, tdata, tuser):
        regs = self.regs
        events = self.tracker.beat(tvalid, tdata, tuser, regs.enable, regs.length, regs.stride,
                                   regs.stride_sq)

        # Raise the sticky errors on each new count
        if self.tracker.config_error != self.config_errors:
            self.config_errors = self.tracker.config_error
            regs.config_error()
        if self.tracker.marker_error != self.marker_errors:
            self.marker_errors = self.tracker.marker_error
            regs.marker_error()

        produced = []
        for event in events:
            kind = event["kind"]
            if kind == "start":
                self._start(event)
            elif kind == "sample":
                self._sample(event)
            elif kind == "end":
                produced.extend(self._end(event))
        return produced

    def _start(self, event):
        self.pulse = {
            "length": event["length"],
            "stride": event["stride"],
            "products": [],
        }
        self.fit.start(event["stride"], event["stride_sq"])
        self.stats.start_event()

    def _sample(self, event):
        reference_i, reference_q = self.reference.sample(event["index"])
        product = correlator.product(event["i"], event["q"], reference_i, reference_q)
        self.pulse["products"].append(product)

    def _end(self, event):
        pulse = self.pulse
        records = []
        estimate = None
        windows = window_bank.windows(pulse["products"], pulse["length"], pulse["stride"])

        # Run each finished window through result, fit and statistics
        for window in windows:
            result = window_result.compute(window["re"], window["im"], window["es"], window["er"])
            estimate = self.fit.update(result["phase"], result["amplitude"])
            self.stats.window(window["position"], estimate["residual"], estimate["amplitude"])
            records.append(tuple(result_out.window_record(
                event["pulse"], window["position"], estimate["measured"], estimate["amplitude"],
                estimate["residual"], estimate["phase"], estimate["freq"], window["es"], window["er"])))

        # Close the pulse
        self.stats.end_event()
        end_phase = estimate["phase"] if estimate else 0
        end_freq = estimate["freq"] if estimate else 0
        records.append(tuple(result_out.pulse_record(
            event["pulse"], len(windows), event["samples"], event["flags"], end_phase, end_freq,
            pulse["length"], pulse["stride"])))
        self.regs.pulse_ended()
        self.pulse = None
        return records

    def write(self, address, data):
        return self.regs.write(address, data)

    def read(self, address):
        return self.regs.read(address)
