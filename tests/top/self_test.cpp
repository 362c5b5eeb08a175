// =============================================================================
// self_test.cpp    Checker against MEPs packed by the model
// =============================================================================

#include "checker.hpp"
#include "eye.hpp"

#include <algorithm>
#include <cstdio>
#include <functional>
#include <string>
#include <utility>
#include <vector>

namespace tb {

using namespace hubmodel;

namespace {

constexpr uint16_t kHostEpoch = 1;
constexpr uint8_t kSource     = 0x21;

constexpr int64_t kCrossingPs   = 25000;
constexpr int64_t kDeliveryPs   = 100000000;

// Model traffic for 2,000 crossings, packed into MEPs by the
// model's packer and offered to a fresh checker. fault may alter the MEPs.
// With a delay, the MEPs arrive that long after the last crossing and the
// events of the second half must arrive within 100 us of theirs.
bool run_case(const std::string& name, bool expect_pass,
              const std::function<void(std::deque<Mep>&)>& fault, unsigned& passed, unsigned& failed,
              int64_t delay = -1)
{
    Checker checker(kMepDefaultBytes, kSource);
    if (delay >= 0)
        checker.deliver_within(extended_id(1, 1000), kDeliveryPs);

    TrafficConfig traffic;
    traffic.seed = 5;
    traffic.mu = 0.093;
    TrafficGenerator generator(traffic);
    for (uint64_t n = 0; n < 2000; ++n) {
        const Crossing crossing = generator.next();
        const uint64_t id = extended_id(1, static_cast<int64_t>(n));
        for (unsigned k = 0; k < kLinks; ++k) {
            const Fragment fragment = encode_fragment(static_cast<uint16_t>(n), 1, k / 4, k % 4,
                                                      region_hits(crossing.planes[k / 4], k % 4));
            if (fragment.bytes.empty())
                continue;
            SentFragment sent;
            sent.link = k;
            sent.event_id = id;
            sent.result.published = true;
            sent.result.header = fragment.header;
            sent.result.event_id = id;
            sent.result.hits = fragment.hits;
            if (n == 37 && k == 6)
                sent.result.cause = DropCause::code_error;
            checker.fragment(sent);
            checker.sent(k, id);
        }
        if (n == 50)
            checker.calibration(id);
        checker.crossing(id, static_cast<int64_t>(n + 1) * kCrossingPs);
    }

    PackerConfig config;
    config.source = kSource;
    Packer packer(config);
    for (unsigned host = 0; host < kHosts; ++host)
        packer.set_host_epoch(host, kHostEpoch);
    EventRecordInput event;
    while (checker.take_due(event))
        packer.add(event_record(event), event.event_id, false, 0.0);
    packer.flush(0.0);

    std::deque<Mep> meps = packer.closed();
    fault(meps);
    for (const Mep& mep : meps)
        checker.mep(mep.host, mep.bytes, false, kHostEpoch, 2000 * kCrossingPs + std::max<int64_t>(delay, 0));

    std::vector<CheckResult> results;
    checker.finish(results);
    bool all = true;
    for (const auto& r : results)
        all = all && r.pass;

    const bool good = all == expect_pass;
    (good ? passed : failed) += 1;
    std::printf("  %s self-test %s: checks %s%s\n", good ? "PASS" : "FAIL", name.c_str(), all ? "passed" : "failed",
                expect_pass ? "" : ", as they must on this fault");
    if (!good)
        for (const auto& r : results)
            if (!r.pass)
                std::printf("      %s: %s\n", r.name.c_str(), r.detail.c_str());
    return good;
}

// Widest window of a made-up scan of 128 taps against its known centre
void window_case(const std::vector<std::pair<unsigned, unsigned>>& bad, double centre, unsigned& passed,
                 unsigned& failed)
{
    std::vector<bool> clean(128, true);
    for (const auto& range : bad)
        for (unsigned tap = range.first; tap <= range.second; ++tap)
            clean[tap] = false;
    const std::vector<TapWindow> windows = widest_windows(clean);
    const bool good = windows.size() == 1 && windows.front().centre == centre;
    (good ? passed : failed) += 1;
    std::printf("  %s self-test window with bad taps %s: %s, expected centre %.1f\n", good ? "PASS" : "FAIL",
                tap_ranges(clean, false).c_str(),
                windows.size() == 1 ? window_text(windows.front(), 128).c_str() : "no single widest window", centre);
}

}  // namespace

void self_test(unsigned& passed, unsigned& failed)
{
    run_case("clean MEPs", true, [](std::deque<Mep>&) {}, passed, failed);

    run_case("one record bit flipped", false,
             [](std::deque<Mep>& meps) { meps[1].bytes[kMepHeaderBytes + 12] ^= 0x04; }, passed, failed);

    run_case("one MEP missing", false, [](std::deque<Mep>& meps) { meps.erase(meps.begin() + 1); }, passed, failed);

    run_case("one MEP twice", false, [](std::deque<Mep>& meps) { meps.push_back(meps[0]); }, passed, failed);

    run_case("wrong source", false, [](std::deque<Mep>& meps) { meps[0].bytes[1] ^= 0x01; }, passed, failed);

    run_case("record count off by one", false, [](std::deque<Mep>& meps) { meps[2].bytes[11] += 1; }, passed,
             failed);

    run_case("delivery in time", true, [](std::deque<Mep>&) {}, passed, failed, 60 * 1000000);

    run_case("delivery late", false, [](std::deque<Mep>&) {}, passed, failed, 90 * 1000000);

    window_case({}, 63.5, passed, failed);
    window_case({{0, 5}, {120, 127}}, 62.5, passed, failed);
    window_case({{100, 110}}, 41.0, passed, failed);
    window_case({{20, 30}}, 89.0, passed, failed);
    window_case({{0, 25}, {100, 110}}, 62.5, passed, failed);
}

}  // namespace tb
