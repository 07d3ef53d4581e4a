from lqm_model import Lqm

CORE_PERIOD = 7272
CFG_PERIOD = 20000

CORE_INPUTS = ("dfe_tap_i", "dfe_tap_q", "dfe_tap_valid", "dfe_fwd_i", "dfe_fwd_q",
               "dfe_dec_valid", "dfe_don_i", "dfe_don_q", "dfe_sss_i", "dfe_sss_q",
               "dfe_sss_valid", "dfe_sss_first")
CFG_INPUTS = ("cfg_req", "cfg_we", "cfg_addr", "cfg_wdata")
SIGNED_INPUTS = frozenset(("dfe_tap_i", "dfe_tap_q", "dfe_fwd_i", "dfe_fwd_q", "dfe_don_i",
                           "dfe_don_q", "dfe_sss_i", "dfe_sss_q"))
INPUT_LIMITS = {"cfg_addr": 0xFF, "cfg_wdata": 0xFFFFFFFF}


def CORE_RISE(k):
    return CORE_PERIOD // 2 + CORE_PERIOD * k


def CORE_FALL(k):
    return CORE_PERIOD * k


def CFG_RISE(m):
    return 10001 + CFG_PERIOD * m


def CFG_FALL(m):
    return CFG_PERIOD * m + 1


def _check(name, value):
    if name in SIGNED_INPUTS:
        if not -32768 <= value <= 32767:
            raise ValueError("%s = %r is outside -32768..32767" % (name, value))
    elif not 0 <= value <= INPUT_LIMITS.get(name, 1):
        raise ValueError("%s = %r is out of range" % (name, value))


class Sim:
    def __init__(self, lanes=6, eco=False):
        self.dut = Lqm(lanes, eco)
        self.core_inputs = dict.fromkeys(CORE_INPUTS, 0)
        self.core_inputs["rst_core_n"] = 0
        self.cfg_inputs = dict.fromkeys(CFG_INPUTS, 0)
        self.cfg_inputs["rst_cfg_n"] = 0
        self.next_core = 0
        self.next_cfg = 0
        self._core_rising = False
        self._cfg_rising = False

    def outputs(self):
        dut = self.dut
        return dict(dfe_atten=dut.dfe_atten, cfg_ack=dut.cfg_ack, cfg_rdata=dut.cfg_rdata)

    def _apply(self, inputs, given, reset_name, set_reset):
        if given:
            for name, value in given.items():
                if name not in inputs:
                    raise KeyError("unknown input %s" % name)
                value = int(value)
                if name != reset_name:
                    _check(name, value)
                inputs[name] = value
        set_reset(inputs[reset_name])
        dut = self.dut
        for name, value in inputs.items():
            if name != reset_name:
                setattr(dut, name, value)

    # Inputs an agent leaves out of its dict keep their previous values, and a
    # second call continues from the time at which the first one ended.
    def run(self, core_agent, cfg_agent, core_cycles):
        dut = self.dut
        core_trace = []
        cfg_trace = []
        k = self.next_core
        m = self.next_cfg
        end = CORE_FALL(k + core_cycles)
        core_rising = self._core_rising
        core_time = CORE_RISE(k) if core_rising else CORE_FALL(k)
        cfg_rising = self._cfg_rising
        cfg_time = CFG_RISE(m) if cfg_rising else CFG_FALL(m)
        while True:
            if core_time < cfg_time:
                if core_time >= end:
                    break
                if core_rising:
                    dut.core_edge()
                    k += 1
                    core_time = CORE_FALL(k)
                else:
                    seen = dut.dfe_atten
                    given = core_agent(k, self.outputs())
                    self._apply(self.core_inputs, given, "rst_core_n", dut.set_rst_core_n)
                    record = dict(self.core_inputs)
                    record["k"] = k
                    record["dfe_atten"] = seen
                    core_trace.append(record)
                    core_time = CORE_RISE(k)
                core_rising = not core_rising
            else:
                if cfg_time >= end:
                    break
                if cfg_rising:
                    dut.cfg_edge()
                    m += 1
                    cfg_time = CFG_FALL(m)
                else:
                    seen = self.outputs()
                    given = cfg_agent(m, dict(seen))
                    self._apply(self.cfg_inputs, given, "rst_cfg_n", dut.set_rst_cfg_n)
                    record = dict(self.cfg_inputs)
                    record["m"] = m
                    record["cfg_ack"] = seen["cfg_ack"]
                    record["cfg_rdata"] = seen["cfg_rdata"]
                    cfg_trace.append(record)
                    cfg_time = CFG_RISE(m)
                cfg_rising = not cfg_rising
        self.next_core = k
        self.next_cfg = m
        self._core_rising = core_rising
        self._cfg_rising = cfg_rising
        return core_trace, cfg_trace
