# ============================================================================
# __init__.py
# Reference model of Runnel-MBIST
# ============================================================================

from .background import background, lfsr_step, lfsr_step32, make_address, split_address, pin_mask
from .sequencer import (Settings, Timing, Element, Operation, encode_end, encode_march, encode_loop,
                        encode_pause, stored_word, corrected_instruction, execute, addresses,
                        access_rate, order_rates, throughput_gbps, COLUMN_FAST, ROW_FAST)
from .readpath import (Fault, PseudoChannel, ReadPath, FAULT_CELL, FAULT_ROW, FAULT_PIN,
                       FAULT_LOST_READ, LOG_RECORDS)
from .repair import RepairMap, Allocator, repair_record, map_index, VALID, COMMITTED, SENT
from .engine import run, RunResult
