import random

# ADDRESS MAP
ADDRESS_ID = 0x000
ADDRESS_CTRL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_ERROR_CAUSE = 0x00C
ADDRESS_GRID = 0x010
ADDRESS_BOX_XY = 0x014
ADDRESS_BOX_Z = 0x018
ADDRESS_RLIST = 0x01C
ADDRESS_CREDITS = 0x020
STATISTICS = {0x024: "stat_pairs", 0x028: "stat_entries", 0x02C: "stat_empty", 0x030: "stat_visits",
              0x034: "stat_issue_span", 0x038: "stat_build_cycles"}
MAPPED = [ADDRESS_ID, ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_ERROR_CAUSE, ADDRESS_GRID, ADDRESS_BOX_XY,
          ADDRESS_BOX_Z, ADDRESS_RLIST, ADDRESS_CREDITS, *STATISTICS]

BLOCK_ID = {"eco": 0x504C4201, "metal": 0x504C4203}

# Every word that the functions below read: top-level ports and registers by their RTL names.
PORTS = {"apb_psel": 1, "apb_penable": 1, "apb_pwrite": 1, "apb_paddr": 12, "apb_pwdata": 32,
         "presetn": 1, "test_mode": 1}
REGISTERS = {
    "u_apb_reset_sync.stages[1]": 1,
    "u_regs.u_core_reset_sync.q": 1,
    "u_regs.u_done_sync.q": 1,
    "u_regs.u_credits_sync.q": 1,
    "u_regs.done_seen": 1,
    "u_regs.busy_late": 1,
    "u_regs.start_pending": 1,
    "u_regs.done": 1,
    "u_regs.load_error": 1,
    "u_regs.aborted": 1,
    "u_regs.dropped": 1,
    "u_regs.response_ready": 1,
    "u_regs.write_ok": 1,
    "u_regs.grid": 11,
    "u_regs.box_x": 16,
    "u_regs.box_y": 16,
    "u_regs.box_z": 16,
    "u_regs.rlist": 16,
    "u_regs.credits": 10,
    "u_regs.error_cause": 5,
    **{f"u_regs.{name}": 20 for name in STATISTICS.values()},
}
METAL_REGISTERS = {"config_refused": 1}


def near(draw, value, width):
    return min(max(value + draw.randint(-2, 2), 0), (1 << width) - 1)


def sample(draw, metal=False):
    """One random vector of ports and registers, weighted so that every compare and decode toggles."""
    words = {name: draw.getrandbits(width) for name, width in {**PORTS, **REGISTERS}.items()}
    if metal:
        words["config_refused"] = draw.getrandbits(1)

    # ADDRESSES
    choice = draw.random()
    if choice < 0.3:
        words["apb_paddr"] = ADDRESS_CTRL
        words["apb_pwdata"] |= draw.random() < 0.8
    elif choice < 0.45:
        words["apb_paddr"] = draw.choice([ADDRESS_ID, ADDRESS_STATUS])
    elif choice < 0.75:
        words["apb_paddr"] = draw.choice(MAPPED)
    if draw.random() < 0.1:
        words["apb_pwdata"] &= ~0x3FF

    # START WRITES AND AN IDLE BLOCK
    if draw.random() < 0.25:
        words.update({"apb_psel": 1, "apb_penable": 0, "apb_pwrite": 1, "apb_paddr": ADDRESS_CTRL})
        words["apb_pwdata"] |= 1
    if draw.random() < 0.5:
        words["u_regs.start_pending"] = 0
        words["u_regs.busy_late"] = 0
        words["u_regs.done_seen"] = words["u_regs.u_done_sync.q"]
        words["u_regs.u_core_reset_sync.q"] = 1

    # RANGES
    # Small values, boxes at one step from the reach, and open boxes, so that
    # every bit of the compares decides some vectors.
    words["u_regs.rlist"] >>= draw.randint(0, 16)
    for axis in ("box_x", "box_y", "box_z"):
        words[f"u_regs.{axis}"] >>= draw.randint(0, 16)
    rlist = words["u_regs.rlist"]
    grid = words["u_regs.grid"]
    if draw.random() < 0.3:
        words["u_regs.box_z"] = near(draw, rlist, 16)
    if draw.random() < 0.3:
        words["u_regs.box_x"] = near(draw, rlist * ((grid & 15) + 1), 16)
    if draw.random() < 0.3:
        words["u_regs.box_y"] = near(draw, rlist * (((grid >> 4) & 15) + 1), 16)
    if draw.random() < 0.3:
        words["u_regs.box_x"] = 0xFFFF
        words["u_regs.box_y"] = 0xFFFF
    if draw.random() < 0.3:
        words["u_regs.box_z"] = 0xFFFF
    return words


def bit(word, index):
    return (word >> index) & 1


def signals(words, revision="eco"):
    """The combinational signals of the register file for one vector, as in its RTL."""
    s = {}
    psel = words["apb_psel"]
    penable = words["apb_penable"]
    pwrite = words["apb_pwrite"]
    paddr = words["apb_paddr"]
    pwdata = words["apb_pwdata"]
    grid = words["u_regs.grid"]
    box_x = words["u_regs.box_x"]
    box_y = words["u_regs.box_y"]
    box_z = words["u_regs.box_z"]
    rlist = words["u_regs.rlist"]
    credits = words["u_regs.credits"]

    # RESETS
    s["presetn"] = words["presetn"] if words["test_mode"] else words["u_apb_reset_sync.stages[1]"]
    s["core_reset"] = 1 - words["u_regs.u_core_reset_sync.q"]

    # STATUS
    done_arriving = int(not s["core_reset"] and words["u_regs.u_done_sync.q"] != words["u_regs.done_seen"])
    s["running"] = int(bool(words["u_regs.start_pending"] or words["u_regs.busy_late"] or done_arriving))
    s["busy"] = int(s["running"] and not s["core_reset"])
    s["idle"] = int(not s["running"] and not s["core_reset"])
    status = (words["u_regs.dropped"] << 5 | s["core_reset"] << 4 | words["u_regs.aborted"] << 3
              | words["u_regs.load_error"] << 2 | words["u_regs.done"] << 1 | s["busy"])
    if revision == "metal":
        status |= words["config_refused"] << 6

    # START RANGE CHECK
    s["grid[10]"] = bit(grid, 10)
    s["x_ok"] = int(rlist * ((grid & 15) + 1) <= box_x)
    s["y_ok"] = int(rlist * (((grid >> 4) & 15) + 1) <= box_y)
    s["z_ok"] = int(rlist <= box_z)
    s["xy_ok"] = s["x_ok"] & s["y_ok"]
    s["idle_z_ok"] = s["idle"] & s["z_ok"]
    if revision == "metal":
        s["range_ok"] = int(s["xy_ok"] and (not s["grid[10]"] or s["z_ok"]))
    else:
        s["range_ok"] = s["xy_ok"] & s["z_ok"]
    s["idle_range_ok"] = s["idle"] & s["range_ok"]

    # READ DATA
    mapped = 1
    read_only = 1
    read_value = 0
    if paddr == ADDRESS_ID:
        read_value = BLOCK_ID[revision]
    elif paddr == ADDRESS_CTRL:
        read_only = 0
    elif paddr == ADDRESS_STATUS:
        read_only = 0
        read_value = status
    elif paddr == ADDRESS_ERROR_CAUSE:
        read_value = words["u_regs.error_cause"]
    elif paddr == ADDRESS_GRID:
        read_only = 0
        read_value = grid
    elif paddr == ADDRESS_BOX_XY:
        read_only = 0
        read_value = box_y << 16 | box_x
    elif paddr == ADDRESS_BOX_Z:
        read_only = 0
        read_value = box_z
    elif paddr == ADDRESS_RLIST:
        read_only = 0
        read_value = rlist
    elif paddr == ADDRESS_CREDITS:
        read_only = 0
        read_value = credits
    elif paddr in STATISTICS:
        read_value = words[f"u_regs.{STATISTICS[paddr]}"]
    else:
        mapped = 0
    s["mapped"] = mapped
    s["read_only"] = read_only
    for index in range(32):
        s[f"read_value[{index}]"] = bit(read_value, index)
    s["paddr_id"] = int(paddr == ADDRESS_ID)
    s["paddr_ctrl"] = int(paddr == ADDRESS_CTRL)
    s["paddr_status"] = int(paddr == ADDRESS_STATUS)

    # WRITE CHECKS
    s["start_request"] = int(paddr == ADDRESS_CTRL and bit(pwdata, 0) == 1)
    configuration_write = int(not read_only and paddr != ADDRESS_CTRL and paddr != ADDRESS_STATUS)
    if not mapped or read_only:
        write_refused = 1
    elif s["start_request"]:
        write_refused = int(s["running"] or s["core_reset"] or not s["range_ok"])
    elif configuration_write:
        write_refused = int(s["running"] or s["core_reset"])
        if paddr == ADDRESS_CREDITS and words["u_regs.u_credits_sync.q"]:
            write_refused = 1
        if paddr == ADDRESS_CREDITS and pwdata & 0x3FF == 0:
            write_refused = 1
    else:
        write_refused = 0
    s["write_refused"] = write_refused

    # APB RESPONSE
    pready = words["u_regs.response_ready"] & s["presetn"]
    s["respond"] = int(psel and (not penable or not pready))
    s["respond_write"] = s["respond"] & pwrite
    s["respond_read"] = s["respond"] & (1 - pwrite)
    s["pslverr_d"] = int(s["respond"] and (write_refused if pwrite else not mapped))
    s["write_ok_d"] = int(s["respond"] and pwrite and not write_refused)
    for index in range(32):
        s[f"prdata_d[{index}]"] = s["respond_read"] & s[f"read_value[{index}]"]
    s["write_commit"] = psel & penable & words["u_regs.write_ok"]
    s["start_accept"] = s["write_commit"] & s["start_request"]

    # CONFIG_REFUSED
    s["start_free"] = int(s["start_request"] and not s["running"] and not s["core_reset"])
    s["write_start_free"] = pwrite & s["start_free"]
    s["respond_write_start"] = s["respond_write"] & s["start_request"]
    s["config_refused_set"] = int(s["respond_write"] and s["start_free"] and not s["range_ok"])
    s["presetn_keep"] = int(s["presetn"] and not s["start_accept"])
    s["respond_read_id"] = s["respond_read"] & s["paddr_id"]
    s["respond_read_status"] = s["respond_read"] & s["paddr_status"]
    if revision == "metal":
        held = words["config_refused"]
        s["config_refused_d"] = int(s["presetn_keep"] and (held or s["config_refused_set"]))
    return s


def draw_vectors(seed, count, revision="eco"):
    draw = random.Random(seed)
    return [sample(draw, revision == "metal") for _ in range(count)]


def pack(vectors, function):
    """A bit vector with bit i set where function is true of vector i."""
    value = 0
    for index, words in enumerate(vectors):
        if function(words):
            value |= 1 << index
    return value


def pack_words(vectors, names_widths):
    """Bit vectors of every bit of every word: {(name, bit): vector}."""
    packed = {}
    for name, width in names_widths.items():
        for index in range(width):
            packed[(name, index)] = pack(vectors, lambda words: bit(words[name], index))
    return packed
