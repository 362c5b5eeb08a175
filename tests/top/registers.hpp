// =============================================================================
// registers.hpp    Register addresses used by the scenarios
// =============================================================================

#pragma once

#include <cstdint>

namespace tb::reg {

// Page in bits 15:12 (0 ctrl, 1 core, 2 eth, 3 bx, 4 link), byte offset below
constexpr uint32_t kId            = 0x0000;
constexpr uint32_t kScratch       = 0x0008;
constexpr uint32_t kResetRequest  = 0x0040;
constexpr uint32_t kResetState    = 0x0044;
constexpr uint32_t kLockHold      = 0x0084;  // units of 1.024 us
constexpr uint32_t kMargin        = 0x180C;  // M, default 16
constexpr uint32_t kMepSize       = 0x1844;  // bit 0 selects 1,472 bytes
constexpr uint32_t kAgeLimit      = 0x1848;  // microseconds
constexpr uint32_t kStarveTime    = 0x184C;  // microseconds, reset value 100,000
constexpr uint32_t kHubNumber     = 0x1850;
constexpr uint32_t kBankFree      = 0x1860;  // + 4 per bank
constexpr uint32_t kPortIp3       = 0x2180;  // port 3 address, default 192.168.100.13
constexpr uint32_t kBxScratch     = 0x3004;
constexpr uint32_t kLinkScratch   = 0x4004;

constexpr uint32_t kHubId         = 0x48554231;

constexpr uint16_t kRead  = 0x0010;
constexpr uint16_t kWrite = 0x0011;

// Reset request and state bits: bx, link, core, eth, ctrl, rx0 to rx3
constexpr unsigned kBx   = 0;
constexpr unsigned kLink = 1;
constexpr unsigned kCore = 2;
constexpr unsigned kEth  = 3;
constexpr unsigned kCtrl = 4;
constexpr unsigned kRx0  = 5;

enum Status : int { done = 0, in_reset = 1, no_register = 2, time_out = 3, no_response = -1 };

}  // namespace tb::reg
